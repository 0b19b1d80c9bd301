#!/usr/bin/env python3
"""Release 1.1 design description"""

import json
import sys

SOURCE = "design.json"
TARGET = "eco/design.json"
COPY = "build/eco/src/"

# Point the sources and the bench at the patched copy
with open(SOURCE) as source_file:
    design = json.load(source_file)

design["files"] = [COPY + path for path in design["files"]]
design["inc"] = [COPY + path for path in design["inc"]]
design["bench"]["files"] = [COPY + path for path in design["bench"]["files"]]
design["bench"]["inc"] = [COPY + path for path in design["bench"]["inc"]]
design["bench"]["data"] = [COPY + path for path in design["bench"]["data"]]

# Add the patched bench's saturation run, the twelfth and last that sign-off allows
design["bench"]["plusargs"].append("+test=saturation")

# Write it with the layout of the source
with open(TARGET, "w") as target_file:
    json.dump(design, target_file, indent=2)
    target_file.write("\n")

print(f"design_json: wrote {TARGET} from {SOURCE}, {len(design['files'])} RTL files under {COPY}",
      file=sys.stderr)
