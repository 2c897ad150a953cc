# Voltage tables for the IR map and budget self-tests

import os

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def drop_at(x, y, peak_mv, centre, radius):
    return peak_mv * 1e-3 * max(0.0, 1 - ((x - centre[0]) ** 2 + (y - centre[1]) ** 2) / radius ** 2)


def write_rows(folder, net, pins, peak_mv, centre, radius, edit=None):
    rail = 0.7 if net == "VDD" else 0.0
    rows = [HEADER]
    for name, layer, x, y in pins:
        drop = drop_at(x, y, peak_mv, centre, radius)
        voltage = rail - drop if net == "VDD" else rail + drop
        rows.append(f"{name},{net},{layer},{x:.4f},{y:.4f},{voltage:.6f}")
    text = "\n".join(rows) + "\n"
    if edit:
        text = edit(text)
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    with open(os.path.join(folder, "ir", f"{net}.voltage.csv"), "w") as stream:
        stream.write(text)


# Name the pins of a partition-sized grid by the unit that stands there
# The accumulator banks line the west edge and the transpose banks the east
# edge, as in the floorplan.
def partition_pins():
    pins = []
    for i in range(10):
        for j in range(20):
            x, y = 2.0 + 10.0 * i, 2.0 + 10.0 * j
            if i == 0:
                name, layer = f"u_acc/g_bank\\[{j // 5}\\].u_collar/g_narrow.u_sram/u_mem", "M4"
            elif i == 9 and 7 <= j <= 12:
                name, layer = f"u_engine/u_transpose/g_bank\\[{j // 10}\\].u_collar/g_narrow.u_sram/u_mem", "M4"
            elif 3 <= i <= 6 and 6 <= j <= 13:
                name, layer = (f"u_engine/u_fft/_{i}{j}_" if j < 10 else f"u_weight/_{i}{j}_"), "M1"
            else:
                name, layer = f"u_engine/u_fifo/cell_{i}_{j}", "M1"
            pins.append((name, layer, x, y))
    return pins


# Name the pins of an L-shaped top, with the eight corner-turn banks at the inner corner
def top_pins():
    pins = []
    for i in range(25):
        for j in range(25):
            x, y = 2.0 + 20.0 * i, 2.0 + 20.0 * j
            if x > 250 and y > 250:
                continue
            part = 0 if y > 280 and x < 108 else 1 if y > 280 else 2 if x > 280 and x < 390 else 3 if x >= 390 else None
            name = f"u_part{part}" if part is not None else f"u_wr/cell_{i}_{j}"
            pins.append((name, "M6" if part is not None else "M1", x, y))
    for bank in range(8):
        x = 146.0 + 28.0 * (bank // 2)
        for y in [(66.0, 140.0), (152.0, 226.0)][bank % 2]:
            pins.append((f"u_ingest/u_turn/g_bank\\[{bank}\\].u_collar/g_wide.u_sram/u_mem", "M4", x, y))
    return pins


# Write the macros' placement as the layout's DEF gives it
def write_layout(folder, design, macros):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(macros)} ;"]
    for name, master, x, y, orient in macros:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
    with open(os.path.join(folder, "layout", "final.def"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


PART_MACROS = [(f"u_acc/g_bank\\[{k}\\].u_collar/g_narrow.u_sram/u_mem", "fakeram_256x64", 1.08, 172.944 - 42.54 * k, "FN")
               for k in range(4)]
PART_MACROS += [(f"u_engine/u_transpose/g_bank\\[{k}\\].u_collar/g_narrow.u_sram/u_mem", "fakeram_256x64", 87.608,
                 108.27 - 42.54 * k, "N") for k in range(2)]
TOP_MACROS = [(f"u_ingest/u_turn/g_bank\\[{k}\\].u_collar/g_wide.u_sram/u_mem", "fakeram_256x128",
               [142.6, 173.32, 191.12, 221.84][k // 2], [154.56, 69.48][k % 2], ["FN", "N", "FN", "N"][k // 2])
              for k in range(8)]

# Write a partition run within its 4.2 mV, one above it, and one with a short line
part = partition_pins()
write_rows("good", "VDD", part, 3.0, (47, 97), 120.0)
write_rows("good", "VSS", part, 2.5, (47, 97), 120.0)
write_rows("high", "VDD", part, 6.0, (47, 97), 120.0)
write_rows("high", "VSS", part, 2.5, (47, 97), 120.0)


def short_line(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:5] + ["u_engine/u_fifo/cell_x,VDD,M1,12.0000\n"] + lines[5:])


def cut_in_line(text):
    end = len(text) * 2 // 3
    return text[:text.index(",", end) + 3]


write_rows("broken", "VDD", part, 3.0, (47, 97), 120.0, edit=short_line)
for folder in ["good", "high", "broken"]:
    write_layout(folder, "ssb_part", PART_MACROS)

# Write a top run whose worst drop is at u_part3, and a copy cut in mid-line
top = top_pins()
write_rows("top_good", "VDD", top, 11.0, (440, 110), 250.0)
write_rows("top_good", "VSS", top, 10.0, (440, 110), 250.0)
write_rows("top_truncated", "VDD", top, 11.0, (440, 110), 250.0, edit=cut_in_line)
write_rows("top_truncated", "VSS", top, 10.0, (440, 110), 250.0)
for folder in ["top_good", "top_truncated"]:
    write_layout(folder, "ssb_top", TOP_MACROS)
