"""Design description of the patched sources: design.json with rtl/ and tb/ taken from a
copy that the ECO's patches were applied to.

usage: python3 scripts/eco_design.py design.json SOURCE_DIR > SOURCE_DIR/design.json
"""

import json
import sys

design_file, source_dir = sys.argv[1:3]
with open(design_file) as handle:
    design = json.load(handle)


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
