# Voltage tables for the IR map self-test

import os

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


# Write a partition-sized grid of pins whose drop peaks at the centre
def write_net(folder, net, peak_mv, broken=False):
    rail = 0.7 if net == "VDD" else 0.0
    rows = [HEADER]
    for i in range(10):
        for j in range(20):
            x, y = 2.0 + 10.0 * i, 2.0 + 10.0 * j
            drop = peak_mv * 1e-3 * max(0.0, 1 - ((x - 47) ** 2 + (y - 97) ** 2) / 120.0 ** 2)
            voltage = rail - drop if net == "VDD" else rail + drop
            rows.append(f"u_core/cell_{i}_{j},{net},M1,{x:.4f},{y:.4f},{voltage:.6f}")
    if broken:
        rows.insert(5, "u_core/cell_x,VDD,M1,12.0000")
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    with open(os.path.join(folder, "ir", f"{net}.voltage.csv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")


# Write a run within the partition's 4.2 mV, one above it, and one with a short line
write_net("good", "VDD", 3.0)
write_net("good", "VSS", 2.5)
write_net("high", "VDD", 6.0)
write_net("high", "VSS", 2.5)
write_net("broken", "VDD", 3.0, broken=True)
