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
          f"{dropped} max_transition limits removed")


if __name__ == "__main__":
    main()
