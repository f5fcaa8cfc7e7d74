#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Print a design JSON's RTL or bench file list
# ============================================================================

import glob
import json
import sys

design = json.load(open(sys.argv[1]))
key = sys.argv[2] if len(sys.argv) > 2 else "files"

if key == "files":
    names = design["files"]
elif key == "bench":
    names = design["bench"]["files"]
elif key == "plusargs":
    for entry in design["bench"]["plusargs"]:
        print(entry)
    sys.exit(0)
else:
    sys.exit(f"unknown list {key}")

for name in names:
    found = sorted(glob.glob(name))
    if not found:
        sys.exit(f"{sys.argv[1]}: {name} matches no file")
    print(" ".join(found))
