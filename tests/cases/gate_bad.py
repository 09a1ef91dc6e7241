#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_bad.py: broken netlists for the scan and reset runs
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from scan_shift import (BUFFER, CELL_MODELS, CLOCK_GATE, FLOP, INVERTER, SRAM_MODELS,  # noqa: E402
                        Netlist, cell_pins, trace_chain)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def statement(text, netlist, cell):
    """Start and end of a cell's instance statement."""
    kind = netlist.cells[cell][0]
    match = re.search(rf"^\s*{re.escape(kind)}\s+{re.escape(verilog_name(cell))}\s*\(", text, re.M)
    if not match:
        sys.exit(f"instance {cell} not found")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, netlist, cell, pin):
    start, end = statement(text, netlist, cell)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{cell} has no pin {pin}")
    return match.group(1)


def reconnect(text, netlist, cell, pin, expression):
    start, end = statement(text, netlist, cell)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({expression})", text[start:end])
    if count != 1:
        sys.exit(f"{cell} has no pin {pin}")
    return text[:start] + body + text[end:]


def source(netlist, net):
    """Cell and pin, or port, that drives a net through buffers and inverters."""
    for _ in range(16):
        cell, pin = netlist.drivers.get(net, ("", None))
        kind = netlist.cells[cell][0] if cell else ""
        if not (BUFFER.search(kind) or INVERTER.search(kind)):
            return cell, pin
        net = netlist.pin(cell, "A")
    sys.exit(f"no driver found behind {net}")


def whole_chain(netlist, index):
    chain, _, fault = trace_chain(netlist, index)
    if fault:
        sys.exit(f"chain {index} of the good netlist {fault}")
    return chain


# =============================================================================
# Scan faults
# =============================================================================

def break_scan(text, netlist):
    # Chain 0 cut after its fifth flop, so the rest of it is on no chain
    chain = whole_chain(netlist, 0)
    cut = chain[5]
    text = reconnect(text, netlist, cut, "SCD", connection(text, netlist, cut, "D"))
    print(f"chain 0 cut ahead of {cut}")

    # One flop of chain 5 held in capture
    chain = whole_chain(netlist, 5)
    text = reconnect(text, netlist, chain[10], "SCE", "1'b0")
    print(f"scan enable of {chain[10]} tied low")

    # The clock gate that drives most of chain 6 loses its test enable.
    chain = whole_chain(netlist, 6)
    counts = {}
    for flop in chain:
        driver, _ = source(netlist, netlist.pin(flop, "CLK"))
        if driver and CLOCK_GATE.search(netlist.cells[driver][0]):
            counts[driver] = counts.get(driver, 0) + 1
    if not counts:
        sys.exit("no clock gate drives chain 6")
    gate = max(counts, key=counts.get)
    text = reconnect(text, netlist, gate, "SCE", "1'b0")
    print(f"test enable of {gate} tied low, {counts[gate]} flops of chain 6 behind it")
    return text


# =============================================================================
# Reset faults
# =============================================================================

def float_reset_sync(text, netlist):
    # Second stage of the clk_trk reset synchronizer left without its output
    flops = [cell for cell, (kind, _) in netlist.cells.items() if FLOP.search(kind)]
    first = [cell for cell in flops if source(netlist, netlist.pin(cell, "D")) == ("", "rst_trk_n")]
    if len(first) != 1:
        sys.exit(f"{len(first)} flops sample rst_trk_n")
    second = [cell for cell in flops if source(netlist, netlist.pin(cell, "D")) == (first[0], "Q")]
    if len(second) != 1:
        sys.exit(f"{len(second)} second stages behind {first[0]}")
    print(f"output of {second[0]} left floating")
    return reconnect(text, netlist, second[0], "Q", "")


def hold_control_flop(text, netlist):
    # The flop behind cfg_ack loses its reset and holds its own value.
    flop, _ = source(netlist, netlist.net("cfg_ack"))
    if not flop or not FLOP.search(netlist.cells[flop][0]):
        sys.exit("cfg_ack is not driven by a flop")
    print(f"{flop} holds its own output")
    return reconnect(text, netlist, flop, "D", connection(text, netlist, flop, "Q"))


FAULTS = {"scan": break_scan, "reset-sync": float_reset_sync, "reset-flop": hold_control_flop}


def main():
    parser = argparse.ArgumentParser(description="Broken netlist for a gate-level check")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("good")
    parser.add_argument("bad")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.good, cell_pins(CELL_MODELS + SRAM_MODELS))
    with open(arguments.good) as handle:
        text = handle.read()
    text = FAULTS[arguments.fault](text, netlist)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.bad)), exist_ok=True)
    with open(arguments.bad, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
