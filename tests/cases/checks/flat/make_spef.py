# Parasitics of the small hierarchy, written at self-test time

import os
import sys

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "make_spef.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH
"""


def clock_net(net, driver, loads, femtofarads):
    lines = [f"*D_NET {net} {femtofarads}", "*CONN", f"*I {driver} O"] + [f"*I {load} I" for load in loads]
    lines += ["*CAP", f"1 {net}:1 {femtofarads}", "*RES", f"1 {driver} {net}:1 0.01"]
    lines += [f"{i + 2} {net}:1 {load} 0.01" for i, load in enumerate(loads)]
    return "\n".join(lines + ["*END", ""])


# Load each clock net, and name a net of another layout in the stray copy
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
part = clock_net("clk_leaf", "clock_buffer:Y", ["first_reg:CLK", "second_reg:CLK", "bank:clk"], 30)
top = clock_net("clk_root", "clock_root:Y", ["input_reg:CLK", "output_reg:CLK"], 5)
stray = clock_net("clk_gated", "clock_gate:GCLK", ["first_reg:CLK"], 30)
for tag in ("SS", "FF", "TT"):
    for name, design, body in (("part", "ssb_part", part), ("top", "ssb_top", top), ("stray", "ssb_part", stray)):
        with open(os.path.join(folder, f"{name}_{tag}.spef"), "w") as stream:
            stream.write(HEADER.format(design=design) + "\n" + body)
