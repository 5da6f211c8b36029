#!/usr/bin/env python3
"""Judge the log of check_flow.tcl; exit 1 on any finding, and on a log that is cut short."""

import re
import sys
from pathlib import Path

NOT_FOUND = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|no objects|matches nothing|ignored)", re.I)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_flow.py LOG SETUP_REPORT")
    log_path, setup_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        lines = log_path.read_text(errors="replace").splitlines()
        setup = setup_path.read_text(errors="replace").strip()
    except OSError as error:
        sys.exit(f"check_flow: {error}")

    failures = []
    if "CHECK done" not in lines:
        failures.append("the check did not run to its end")

    # Constraints that match nothing, while the flow's own files are read
    try:
        begin = lines.index("CHECK begin constraints")
        end = lines.index("CHECK end constraints")
        failures += [f"constraint: {line}" for line in lines[begin:end] if NOT_FOUND.search(line)]
    except ValueError:
        failures.append("the constraints were not read")
    failures += [f"constraint: {line}" for line in lines if line.startswith("[ERROR")]

    # Unconstrained endpoints, unclocked registers, ports without delays
    failures += [f"timing: {line}" for line in setup.splitlines() if line.strip()][:40]

    # Macros and supplies
    for line in lines:
        if line.startswith(("CHECK macro ", "CHECK supply ")):
            failures.append(line[len("CHECK "):])

    for failure in failures:
        print(f"FAIL {failure}")
    macros = next((line.split()[2] for line in lines if line.startswith("CHECK macros ")), "?")
    print(f"check_flow: {macros} macros, {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
