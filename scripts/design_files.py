#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_files.py: RTL files listed in a design file
# ------------------------------------------------------------------

import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
