#!/usr/bin/env python3
"""Build the SLVT-free run-time copy of the installed ASAP7 platform under build/kit/asap7."""

import fnmatch
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TARGET = ROOT / "build" / "kit" / "asap7"

# whole files of the SLVT flavour
DROPPED = ["*SLVT*", "*_28_SL_*", "cells_*_SL.v"]

# SLVT cells inside files that hold several flavours (multi-bit flop views)
SLVT_CELL = re.compile(r"_ASAP7_75t_SL\b")


def fail(message):
    print(f"make_kit: {message}", file=sys.stderr)
    sys.exit(1)


def dropped(name):
    return any(fnmatch.fnmatch(name, pattern) for pattern in DROPPED)


def strip_lef_macros(path):
    text = path.read_text()
    kept, skipping, removed = [], None, 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping is None and len(words) >= 2 and words[0] == "MACRO" and SLVT_CELL.search(words[1]):
            skipping = words[1]
            removed += 1
            continue
        if skipping is not None:
            if words[:2] == ["END", skipping]:
                skipping = None
            continue
        kept.append(line)
    if skipping is not None:
        fail(f"{path}: MACRO {skipping} has no END")
    path.write_text("".join(kept))
    return removed


def patch(text, old, new, what):
    if text.count(old) != 1:
        fail(f"config.mk: cannot find the {what} line; the installed platform has changed")
    return text.replace(old, new)


def patch_config(path):
    text = path.read_text()

    # DFFHQx4 is the only flop with Q, and it has no scan twin.
    text = patch(text,
                 "export DONT_USE_CELLS          += SDF* ICG*\n",
                 "export DONT_USE_CELLS          += SDF* ICG*\n"
                 "export DONT_USE_CELLS          += DFFHQx4_ASAP7_75t_*\n",
                 "DONT_USE_CELLS")

    text = patch(text,
                 "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT)\n",
                 "export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), LVT RVT)\n"
                 "ifneq ($(filter-out RVT LVT,$(VT_LIST)),)\n"
                 "  $(error This kit holds RVT and LVT only, not $(filter-out RVT LVT,$(VT_LIST)))\n"
                 "endif\n",
                 "VT_LIST")

    path.write_text(text)


def check_copy():
    problems = []
    for path in TARGET.rglob("*"):
        if path.is_dir():
            continue
        if dropped(path.name):
            problems.append(f"{path}: SLVT file")
            continue
        if path.suffix == ".lef" or path.name.endswith(".lib"):
            text = path.read_text(errors="replace")
        elif path.name.endswith(".lib.gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                text = handle.read()
        else:
            continue
        if SLVT_CELL.search(text):
            problems.append(f"{path}: names an SLVT cell")
    for problem in problems:
        print(problem, file=sys.stderr)
    if problems:
        fail(f"{len(problems)} SLVT views are still reachable")


def main():
    if not (SOURCE / "config.mk").is_file():
        fail(f"no ASAP7 platform at {SOURCE}")

    if TARGET.exists():
        shutil.rmtree(TARGET)
    TARGET.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(SOURCE, TARGET,
                    ignore=lambda folder, names: [n for n in names if dropped(n)])

    removed = 0
    for lef in sorted((TARGET / "lef").glob("asap7sc7p5t_D*.lef")):
        removed += strip_lef_macros(lef)

    patch_config(TARGET / "config.mk")
    check_copy()

    files = sum(1 for p in SOURCE.rglob("*") if p.is_file() and dropped(p.name))
    print(f"make_kit: {TARGET} holds RVT and LVT only "
          f"({files} SLVT files and {removed} SLVT cells of multi-bit views left out)")


if __name__ == "__main__":
    main()
