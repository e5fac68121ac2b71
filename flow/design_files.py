#!/usr/bin/env python3
"""Print the RTL file list of a design description for make."""
import json
import sys

try:
    with open(sys.argv[1]) as handle:
        files = json.load(handle)["files"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"design_files: {sys.argv[1]}: {error}")
print(" ".join(files))
