#!/usr/bin/env python3
"""Print the RTL file list: design.json's "files", else rtl/*.sv."""
import glob
import json
import os
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "design.json"
if os.path.isfile(path):
    with open(path) as handle:
        design = json.load(handle)
    files = design.get("files")
    if not isinstance(files, list) or not files:
        sys.exit(f"rtl_files.py: {path} has no \"files\" list")
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(files))
