#!/usr/bin/env python3
"""Write the run-time SRAM views that the flow reads in place of the PDK's."""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA = "0.06"


def add_antenna_area(lef_text):
    # The PDK's abstract has no antenna data, so nets into the macro could
    # break the rule in the GDS while check_antennas passes.
    pin_pattern = re.compile(r"(^\s*PIN (\S+)\n)(\s*)(DIRECTION INPUT ;\n)", re.M)
    count = 0

    def insert(match):
        nonlocal count
        count += 1
        indent = match.group(3)
        return (match.group(1) + indent + match.group(4)
                + indent + "ANTENNAGATEAREA " + GATE_AREA + " ;\n")

    text = pin_pattern.sub(insert, lef_text)
    return text, count


# Pin faces of the macro that the floorplan turns across met4's direction:
# the lower edge of the abstract's frame (data port, 72 pins) and the upper
# edge (second port, 35 pins). Each pin is a met4 rectangle 0.38 um wide and
# 1.06 um deep. Per face: the pins' span, the band between the face and the
# macro's inner obstruction, and the number of band obstructions.
FACES = {
    "lower": {"pin": (0.0, 1.06), "band": (0.0, 1.66), "pins": 72, "dropped": 82},
    "upper": {"pin": (415.48, 416.54), "band": (414.88, 416.54), "pins": 35, "dropped": 50},
}


def refine_pin_faces(lef_text):
    # Turned by 90 degrees, these met4 pins lie across met4's vertical
    # direction and are reached by a met3 via inside the pin. The abstract
    # blocks the band between the pins and the inner obstruction with a met3
    # strip and met4 blocks, and the router spaces every obstruction as wide
    # metal (USEMINSPACING OBS OFF). No legal access point is then left
    # inside a pin: the router ran met4 wires along the face that overlap
    # each pin by only 0.22 um (326 minimum-overlap markers, run 37). The
    # kit's GDS has no metal in either band but the pins' own met4 lines,
    # which run on into the macro, and the supply rings on met3 (y 1.36 to
    # 3.1 and 413.44 to 415.18 um), which the abstract gives as pins (read
    # with KLayout on met3 70/20 and met4 71/20, 8 um deep at each face).
    # The run-time view therefore drops the bands' obstructions on met3 and
    # met4 and extends each pin over its own line across the band. An
    # obstruction that crosses a band's inner edge stays; it must then lie
    # clear of every pin of the face. Sign-off's DRC on the GDS judges the
    # result.
    lines = lef_text.split("\n")
    pin_spans = {face: [] for face in FACES}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if section == "pin" and layer == "met4" and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            for face, spec in FACES.items():
                if (y1, y2) == spec["pin"]:
                    pin_spans[face].append((x1, x2))

    def in_band(y1, y2):
        for face, spec in FACES.items():
            low, high = spec["band"]
            if y1 >= low and y2 <= high:
                return face
            if y1 < high and y2 > low:
                return "crossing:" + face
        return None

    out = []
    section = None
    layer = None
    pending_layer = None
    dropped = {face: 0 for face in FACES}
    extended = {face: 0 for face in FACES}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if section == "obs":
                # An obstruction layer is written only once a rectangle on
                # it survives.
                pending_layer = line
                continue
        if words[:1] == ["RECT"] and layer in ("met3", "met4"):
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            if section == "obs":
                where = in_band(y1, y2)
                if where in FACES:
                    dropped[where] += 1
                    continue
                if where is not None:
                    face = where.split(":")[1]
                    for px1, px2 in pin_spans[face]:
                        if x1 < px2 + 0.6 and x2 > px1 - 0.6:
                            raise SystemExit(f"kit_views: obstruction {words[1:5]} on "
                                             f"{layer} crosses the {face} band beside a pin")
            if section == "pin" and layer == "met4":
                for face, spec in FACES.items():
                    if (y1, y2) == spec["pin"]:
                        low, high = spec["band"]
                        indent = line[:len(line) - len(line.lstrip())]
                        line = f"{indent}RECT  {words[1]} {low} {words[3]} {high} ;"
                        extended[face] += 1
        if section == "obs" and pending_layer is not None:
            if words[:1] == ["RECT"]:
                out.append(pending_layer)
                pending_layer = None
        out.append(line)
    for face, spec in FACES.items():
        if dropped[face] != spec["dropped"] or extended[face] != spec["pins"]:
            raise SystemExit(f"kit_views: {face} face refined with {dropped[face]} "
                             f"obstructions dropped and {extended[face]} pins extended, "
                             f"against {spec['dropped']} and {spec['pins']}")
    return "\n".join(out), sum(dropped.values()), sum(extended.values())


def drop_pin_transition(lib_text):
    # The 0.04 ns limit on the address and mask buses is below what any
    # driver reaches at the slow corner and stops repair_design (RSZ-0090).
    # The SDC sets a max transition on these pins instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", lib_text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.pdk_root:
        sys.exit("kit_views: PDK_ROOT is not set")

    source = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    lef_name = MACRO + ".lef"
    lib_name = MACRO + "_TT_1p8V_25C.lib"
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(source, "lef", lef_name)) as handle:
        lef_text = handle.read()
    inputs = lef_text.count("DIRECTION INPUT ;")
    lef_text, patched = add_antenna_area(lef_text)
    if patched == 0 or patched != inputs:
        sys.exit(f"kit_views: {patched} of {inputs} input pins patched in {lef_name}")

    lef_text, dropped_obs, extended = refine_pin_faces(lef_text)

    with open(os.path.join(source, "lib", lib_name)) as handle:
        lib_text = handle.read()
    lib_text, dropped = drop_pin_transition(lib_text)
    if dropped == 0:
        sys.exit(f"kit_views: no 0.04 ns max_transition found in {lib_name}")

    with open(os.path.join(args.out, lef_name), "w") as handle:
        handle.write(lef_text)
    with open(os.path.join(args.out, lib_name), "w") as handle:
        handle.write(lib_text)
    print(f"kit_views: {patched} input pins given ANTENNAGATEAREA {GATE_AREA}, "
          f"{dropped} max_transition limits removed, {dropped_obs} pin-face "
          f"obstructions dropped, {extended} pin-face pins extended")


if __name__ == "__main__":
    main()
