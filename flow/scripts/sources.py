#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sources.py - RTL file list for read_slang from the design description
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path


def from_design(path):
    design = json.loads(Path(path).read_text())
    files = list(design.get("verilog") or []) + list(design["files"])
    return files, list(design.get("inc") or []), dict(design.get("defines") or {})


def from_file_list(path):
    files, includes, defines = [], [], {}
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("+incdir+"):
            includes += [entry for entry in line[len("+incdir+"):].split("+") if entry]
        elif line.startswith("-I"):
            includes.append(line[2:].strip())
        elif line.startswith("+define+"):
            for entry in filter(None, line[len("+define+"):].split("+")):
                name, _, value = entry.partition("=")
                defines[name] = value or None
        else:
            files.append(line)
    return files, includes, defines


def main():
    source, mode = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "slang"
    files, includes, defines = (from_design if source.endswith(".json") else from_file_list)(source)
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"sources.py: missing RTL files {missing}")
    if mode == "list":
        print(" ".join(files))
        return
    for directory in includes:
        print(f"-I {directory}")
    for name, value in defines.items():
        print(f"-D {name}" if value in (None, "", True) else f"-D {name}={value}")
    for name in files:
        print(name)


if __name__ == "__main__":
    main()
