# Power run folders for the virus and sustained comparison

import json
import os

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def write_run(folder, scale, broken=False):
    cells = [("u_mult/_101_", "FAx1_ASAP7_75t_R", 2.0e-5, 3.0e-5, 1.0e-8),
             ("u_mult/_102_", "NAND2x1_ASAP7_75t_SL", 1.2e-5, 1.5e-5, 4.0e-8),
             ("u_fifo/state_q", "SDFHx1_ASAP7_75t_R", 3.0e-5, 1.0e-5, 1.0e-8),
             ("clkbuf_0_clk", "BUFx12_ASAP7_75t_L", 8.0e-5, 9.0e-5, 2.0e-8)]
    macros = [("u_acc0/u_ram", "fakeram_256x64", 0.0, 2.0e-5, 1.0e-6),
              ("u_acc1/u_ram", "fakeram_256x64", 0.0, 2.0e-5, 1.0e-6)]
    rows, cell_w, macro_w = [HEADER], 0.0, 0.0
    for name, cell, internal, switching, leakage in cells + macros:
        if not cell.startswith("fakeram"):
            internal, switching = internal * scale, switching * scale
        total = internal + switching + leakage
        rows.append(f"{name}\t{cell}\t{internal:.6g}\t{switching:.6g}\t{leakage:.6g}\t{total:.6g}")
        if cell.startswith("fakeram"):
            macro_w += total
        else:
            cell_w += total
    if broken:
        rows.insert(3, "u_mult/_103_\tINVx1_ASAP7_75t_R\t1.0e-6\tnan?")
    macro_mw = macro_w * 1e3 + 2 * 3.0
    report = {"generator": "tests/cases/checks/power/make_power_cases.py", "name": "ssb_part", "top": "ssb_part",
              "verdict": "PARTIAL", "figures": {"power_mw": round(cell_w * 1e3 + macro_mw, 6),
                                                "macro_power_mw": round(macro_mw, 6), "pad_power_mw": 0.0}}
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")


# Write a virus run, a sustained run at 60% of its activity, and a virus run with a broken line
write_run("virus", 1.0)
write_run("sustained", 0.6)
write_run("broken", 1.0, broken=True)
