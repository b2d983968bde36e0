"""Design description of the patched sources: design.json with rtl/ and tb/ taken from a
copy that the ECO's patches were applied to, and with the core clock's period and target from
a period file of constraints/ when one is named.

usage: python3 scripts/eco_design.py design.json SOURCE_DIR [PERIOD_SDC] > FILE
"""

import json
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
design_file, source_dir = sys.argv[1:3]
with open(design_file) as handle:
    design = json.load(handle)

if len(sys.argv) == 4:
    with open(sys.argv[3]) as handle:
        found = re.findall(r"^set core_clk_period ([0-9.]+)\s*$", handle.read(), re.M)
    if len(found) != 1:
        sys.exit("eco_design.py: %s sets core_clk_period %d times, once expected" % (sys.argv[3], len(found)))
    period_ns = round(float(found[0]) / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("eco_design.py: no single core_clk in %s" % design_file)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns


def patched(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return "%s/%s" % (source_dir.rstrip("/"), path)
    return path


design["files"] = [patched(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["inc"] = [patched(path) for path in bench["inc"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
