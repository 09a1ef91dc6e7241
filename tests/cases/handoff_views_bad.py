#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_views_bad.py: hand-off views broken for the read-back checks
# -----------------------------------------------------------------------------
# python3 tests/cases/handoff_views_bad.py GOOD_DIR BAD_DIR
#
# The faults, each of which one check must report:
#   btk_func_ss.sdc  sample inputs without the mean clock arrival
#   btk_ss.spef      the first three nets with a load lose their parasitics
#   btk_ss.lib       smp_valid setup 0.5 ns larger, cmd_valid without its arc
#   btk.lef          cmd_valid on the north edge, met2 open, met5 blocked

import re
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

# SDC
text = (good / "btk_func_ss.sdc").read_text()
arrival = float(re.search(r"#\s+clk_trk\s+([0-9.]+) ns", text).group(1))
lines = []
for line in text.splitlines():
    if line.startswith("set_input_delay") and "$sample_inputs" in line:
        line = re.sub(r"(-max|-min) ([0-9.]+)", lambda m: f"{m.group(1)} {float(m.group(2)) - arrival:.3f}", line)
    lines.append(line)
(bad / "btk_func_ss.sdc").write_text("\n".join(lines) + "\n")

# SPEF
removed = 0
kept = []
section = []
for line in (good / "btk_ss.spef").read_text().splitlines(keepends=True):
    if line.startswith("*D_NET"):
        section = [line]
        continue
    if section:
        section.append(line)
        if line.startswith("*END"):
            loads = sum(1 for entry in section if entry.startswith("*I ") and " I " in entry)
            if removed < 3 and loads > 0:
                removed += 1
            else:
                kept.extend(section)
            section = []
        continue
    kept.append(line)
(bad / "btk_ss.spef").write_text("".join(kept))

# Liberty
text = (good / "btk_ss.lib").read_text()
pin = re.search(r'    pin\("smp_valid"\) \{.*?\n    \}\n', text, re.S).group(0)
setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin, re.S).group(0)
slower = re.sub(r'values\("(-?[0-9.]+)"\)', lambda m: f'values("{float(m.group(1)) + 0.5:.5f}")', setup)
text = text.replace(pin, pin.replace(setup, slower))
pin = re.search(r'    pin\("cmd_valid"\) \{.*?\n    \}\n', text, re.S).group(0)
text = text.replace(pin, re.sub(r"      timing\(\) \{.*\n      \}\n", "", pin, flags=re.S))
(bad / "btk_ss.lib").write_text(text)

# LEF
text = (good / "btk.lef").read_text()
width, height = (float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text).groups())
pin = re.search(r"  PIN cmd_valid\n.*?\n  END cmd_valid\n", text, re.S).group(0)
north = re.sub(r"RECT +[-0-9. ]+;", f"RECT {width / 2:.2f} {height - 1:.2f} {width / 2 + 0.3:.2f} {height:.2f} ;", pin)
text = text.replace(pin, north)
text = re.sub(r"\n    LAYER met2 ;\n +RECT [^\n]*", "", text.replace("\n  END\nEND btk", f"\n    LAYER met5 ;\n     RECT  0 0 {width} {height} ;\n  END\nEND btk"), count=0)
(bad / "btk.lef").write_text(text)

print(f"{bad}: SDC, SPEF ({removed} nets), Liberty and LEF broken")
