#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_select_bad.py: netlist with SRAM selects active in shift
# -----------------------------------------------------------------------------

import argparse
import os
import sys

from gate_bad import reconnect
from scan_shift import CELL_MODELS, SRAM_MODELS, Netlist, cell_pins

# The calibration table's port 1 is selected for good, and lane 1's port 0
# select follows the chain 2 scan input, so it is 0 at about half the edges.
FAULTS = [
    ("u_cal/u_sram", "csb1", "1'b0"),
    ("u_lane1/u_bank/u_sram", "csb0", "scan_in[2]"),
]


def main():
    parser = argparse.ArgumentParser(description="Netlist whose SRAM selects are active in shift")
    parser.add_argument("good")
    parser.add_argument("bad")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.good, cell_pins(CELL_MODELS + SRAM_MODELS))
    with open(arguments.good) as handle:
        text = handle.read()
    for cell, pin, expression in FAULTS:
        if cell not in netlist.cells:
            sys.exit(f"no instance {cell}")
        text = reconnect(text, netlist, cell, pin, expression)
        print(f"{cell} {pin} driven by {expression}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.bad)), exist_ok=True)
    with open(arguments.bad, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
