#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_views.py: run-time SRAM views for the flow
# -----------------------------------------------------------------------------
"""Flow copies of the kit's SRAM LEF and Liberty."""

import argparse
import os
import re
import sys

MACROS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
]
GATE_AREA_UM2 = 0.06


# The kit's LEF gives no antenna values, so nets into the macro could break the
# antenna rule in the GDS while the router's check passes. Every input gets a
# gate area, which makes the router protect those nets.
def antenna_lef(text):
    # ANTENNAGATEAREA needs LEF 5.5 or later
    text = re.sub(r"^VERSION\s+5\.4\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    pins = 0

    def add_area(match):
        nonlocal pins
        pins += 1
        return f"{match.group(0)}\n      ANTENNAGATEAREA {GATE_AREA_UM2} ;"

    text = re.sub(r"^(\s*)DIRECTION INPUT ;", add_area, text, flags=re.M)
    return text, pins


# The kit's view limits address and mask slew to 0.04 ns, which no cell meets
# at the slow corner. The SDC sets the limit of these pins instead.
def relaxed_liberty(text):
    text, removed = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\n", "", text, flags=re.M)
    return text, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="folder for the copies")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_sram_macros"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for name in MACROS:
        with open(os.path.join(args.kit, "lef", f"{name}.lef")) as handle:
            lef, pins = antenna_lef(handle.read())
        with open(os.path.join(args.kit, "lib", f"{name}_TT_1p8V_25C.lib")) as handle:
            lib, removed = relaxed_liberty(handle.read())
        if pins == 0 or removed == 0:
            sys.exit(f"{name}: kit view changed ({pins} inputs, {removed} slew limits)")

        with open(os.path.join(args.out, f"{name}.lef"), "w") as handle:
            handle.write(lef)
        with open(os.path.join(args.out, f"{name}.lib"), "w") as handle:
            handle.write(lib)
        print(f"{name}: antenna area on {pins} inputs, {removed} slew limits removed")


if __name__ == "__main__":
    main()
