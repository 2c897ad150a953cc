# Clock skew through the hierarchy

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Check, limits
from flat_timing import arguments, session


def main(check):
    args = arguments("Spread of clk arrival over every register and SRAM clock pin of the top and its partitions")
    design = limits("design")
    if args.no_parasitics:
        check.note("no parasitics were read, so these figures are no sign-off result")
    for corner in design["skew_corners"]:
        figures = session(check, args, corner, timing=False, skew=True)
        skew = figures["skew_ps"][0]
        check.figure(f"clock_pins_{corner}", int(figures["clock_pins"][0]), f"({int(figures['sram_clock_pins'][0])} {figures['sram_clock_pins'][1]} SRAM clock pins among them)")
        check.figure(f"earliest_ps_{corner}", *figures["earliest_ps"])
        check.figure(f"latest_ps_{corner}", *figures["latest_ps"])
        check.figure(f"skew_ps_{corner}", skew)
        check.expect(figures["sram_clock_pins_missing"][0] == 0,
                     f"{int(figures['sram_clock_pins_missing'][0])} SRAM clock pins get no clk at {corner}")
        check.expect(skew <= design["max_clock_skew_ps"], f"skew {skew} ps at {corner}")


if __name__ == "__main__":
    Check("clock_skew").run(main)
