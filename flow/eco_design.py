#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design description of the patched copy
# =============================================================================

import json
import os
import sys

design_path, source = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(source, os.getcwd())
with open(design_path) as file:
    design = json.load(file)

# Sources, bench and model of the copy, specification and flow of the project
design["files"] = [os.path.join(prefix, path) for path in design["files"]]
design["model"] = os.path.join(prefix, design["model"])
bench = design["bench"]
bench["files"] = [os.path.join(prefix, path) for path in bench["files"]]
bench["data"] = [os.path.join(prefix, path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={prefix}/tests/cases" for plusargs in bench["plusargs"]]

json.dump(design, sys.stdout, indent=4)
print()
