#!/usr/bin/env python3
"""Print the RTL files of a design JSON, relative to the repository root, as absolute paths."""

import json
import sys
from pathlib import Path

# Macro models stay out of synthesis: the macros are black boxes from their Liberty and LEF.
MODEL_FOLDERS = ("macros/",)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_files.py ROOT designs/NAME.json")
    root = Path(sys.argv[1]).resolve()
    design = Path(sys.argv[2]).resolve()
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"design_files: {design}: {error}")

    paths = []
    for name in files:
        if name.startswith(MODEL_FOLDERS):
            continue
        path = (root / name).resolve()
        if not path.is_file():
            sys.exit(f"design_files: {design}: no file {name}")
        paths.append(str(path))
    if not paths:
        sys.exit(f"design_files: {design}: no RTL files")
    print(" ".join(paths))


if __name__ == "__main__":
    main()
