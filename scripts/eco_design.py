#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with every path moved into the copy."""

import json
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
