#!/usr/bin/env python3
"""Design description of an ECO revision for its sign-off run, with the paths of the revision's copy."""

import json
import pathlib
import sys

source = pathlib.Path(sys.argv[1])
revision = sys.argv[2]
design = json.loads((source / "design.json").read_text())

design["files"] = [str(source / name) for name in design["files"]]
design["inc"] = [str(source / name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [str(source / name) for name in bench["files"]]
bench["inc"] = [str(source / name) for name in bench["inc"]]

# The bench opens tests/cases/REVISION from the project's root, where a link
# leads to the cases generated in the copy
bench["data"] = [f"tests/cases/{revision}"]
if not all(f"+revision={revision}" in run for run in bench["plusargs"]):
    sys.exit(f"{source}/design.json: a bench run does not name +revision={revision}")

json.dump(design, sys.stdout, indent=2)
print()
