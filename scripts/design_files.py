#!/usr/bin/env python3
"""Print the RTL files of a design JSON that synthesis reads (macro models left out)."""

import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
files = [name for name in design.get("files") or [] if not name.startswith("rtl/macros/")]
print(" ".join(files))
