#!/usr/bin/env python3
# ==============================================================================
# flow_design.py  Design sources for synthesis, as Tcl
# ==============================================================================
import json
import sys
from pathlib import Path

design_path, output_path = sys.argv[1], sys.argv[2]
design = json.loads(Path(design_path).read_text())

files = design["files"]
missing = [name for name in files if not Path(name).is_file()]
if missing:
    sys.exit(f"{design_path}: missing sources {' '.join(missing)}")


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{key}={value}" for key, value in defines.items()]

lines = [
    f"set design_top     {design['top']}",
    f"set design_files   {tcl_list(files)}",
    f"set design_include {tcl_list(design.get('inc') or [])}",
    f"set design_defines {tcl_list(defines)}",
]
Path(output_path).parent.mkdir(parents=True, exist_ok=True)
Path(output_path).write_text("\n".join(lines) + "\n")
