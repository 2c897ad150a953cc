# Top floorplans for the channel self-test

import json

# Size the L as the floorplan does, from an 84.24 x 172.8 um partition
width, height, margin, gap, band = 84.24, 172.8, 1.08, 8.0, 30.0
quarter = 49 * 4.32
side = 2 * quarter
inner, far = quarter - margin, side - margin


def outline(low, corner, high):
    return [[round(x, 3), round(y, 3)] for x, y in
            [(low, low), (high, low), (high, corner), (corner, corner), (corner, high), (low, high)]]


def case(title, drop=0.0, shift=0.0):
    top_y = side - margin - height - drop
    east_x = side - margin - width
    parts = [("u_part0", margin, top_y, "R0"),
             ("u_part1", margin + width + gap + shift, top_y, "R0"),
             ("u_part2", east_x - gap - width, margin, "MX"),
             ("u_part3", east_x, margin, "MX")]
    bank_x = quarter - 12.0 - (4 * 16.72 + 2 * 14.0 + 1.08)
    bank_y = quarter - 12.0 - 2 * 84.0 - 1.08
    columns = [bank_x, bank_x + 16.72 + 14.0, bank_x + 2 * 16.72 + 14.0 + 1.08, bank_x + 3 * 16.72 + 2 * 14.0 + 1.08]
    instances = [{"name": name, "master": "ssb_part", "at": [round(x, 3), round(y, 3)], "orient": orient}
                 for name, x, y, orient in parts]
    index = 0
    for column, x in enumerate(columns):
        for y in (bank_y + 84.0 + 1.08, bank_y):
            instances.append({"name": f"u_bank{index}", "master": "fakeram_256x128", "at": [round(x, 3), round(y, 3)],
                              "orient": "MY" if column % 2 == 0 else "R0"})
            index += 1
    return {"title": title, "generator": "tests/cases/checks/make_channel_cases.py", "top": "ssb_top",
            "lefs": ["asap7_tech_1x_201209.lef", "fakeram_256x128.lef"],
            "blocks": {"ssb_part": [width, height]},
            "die": outline(0.0, quarter, side),
            "core": outline(margin, inner, far),
            "instances": instances}


# Write the planned floorplan, one whose upper arm is 14 um too low, and one
# with u_part1 moved 10 um west onto u_part0
cases = {"channels_good.json": case("The planned L, 4.12 um and 7.8 um to the band"),
         "channels_wide.json": case("The upper arm 15.08 um below the north edge", drop=14.0),
         "channels_overlap.json": case("u_part1 2 um over u_part0", shift=-10.0)}
for name, content in cases.items():
    lines = [f" {json.dumps(key)}: {json.dumps(value)}" for key, value in content.items() if key != "instances"]
    lines.append(' "instances": [\n  ' + ",\n  ".join(json.dumps(entry) for entry in content["instances"]) + "\n ]")
    with open(name, "w") as stream:
        stream.write("{\n" + ",\n".join(lines) + "\n}\n")
