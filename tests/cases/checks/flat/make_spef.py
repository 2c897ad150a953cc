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


def clock_net(net, driver, loads, femtofarads, port=None):
    conn = [f"*P {port} I" if port else f"*I {driver} O"] + [f"*I {load} I" for load in loads]
    lines = [f"*D_NET {net} {femtofarads}", "*CONN"] + conn
    lines += ["*CAP", f"1 {net}:1 {femtofarads}", "*RES", f"1 {port or driver} {net}:1 0.01"]
    lines += [f"{i + 2} {net}:1 {load} 0.01" for i, load in enumerate(loads)]
    return "\n".join(lines + ["*END", ""])


# Load each clock net, and name a net of another layout in the stray copy
# The top's clock net reaches the partitions' clock pins, and the partition's
# from its clock port, so the check joins the two at each pin. The copy
# without a port net leaves the top's pieces unjoined.
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
port = clock_net("clk", None, ["clock_buffer:A"], 2, port="clk")
part = port + clock_net("clk_leaf", "clock_buffer:Y", ["first_reg:CLK", "second_reg:CLK", "bank:clk"], 30)
top = clock_net("clk_root", "clock_root:Y", ["input_reg:CLK", "output_reg:CLK"] + [f"u_part{i}:clk" for i in range(4)], 5)
stray = port + clock_net("clk_gated", "clock_gate:GCLK", ["first_reg:CLK"], 30)
portless = clock_net("clk_leaf", "clock_buffer:Y", ["first_reg:CLK", "second_reg:CLK", "bank:clk"], 30)
for tag in ("SS", "FF", "TT"):
    for name, design, body in (("part", "ssb_part", part), ("top", "ssb_top", top), ("stray", "ssb_part", stray),
                               ("portless", "ssb_part", portless)):
        with open(os.path.join(folder, f"{name}_{tag}.spef"), "w") as stream:
            stream.write(HEADER.format(design=design) + "\n" + body)
