#!/usr/bin/env python3
"""List the cells of a netlist or database by threshold flavour; fail on any SLVT instance.

    check_slvt.py build/aft_slice/.../1_2_yosys.v
    check_slvt.py build/aft_slice/.../3_place.odb      (read through openroad -python)
"""

import os
import re
import subprocess
import sys
from collections import Counter

FLAVOURS = (("SL", re.compile(r"_ASAP7_75t_SL$")),
            ("SRAM", re.compile(r"_ASAP7_75t_SRAM$")),
            ("L", re.compile(r"_ASAP7_75t_L$")),
            ("R", re.compile(r"_ASAP7_75t_R$")))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "logic", "always",
            "initial", "generate", "endgenerate", "function", "endfunction"}
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_$][\w$\\.\[\]]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def flavour(master):
    for name, pattern in FLAVOURS:
        if pattern.search(master):
            return name
    return "macro"


def netlist_cells(path):
    """Leaf instances of a flat or hierarchical netlist, each with its full path."""
    modules, current = {}, None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.split(r"[\s(;]", line.split("module", 1)[1].strip())[0].lstrip("\\")
                modules[current] = []
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current is None or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if not modules:
        sys.exit(f"check_slvt: no module in {path}")

    used = {cell for body in modules.values() for cell, _ in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"check_slvt: cannot tell the top module of {path}: {tops}")

    cells = []

    def walk(module, prefix):
        for cell, name in modules[module]:
            if cell in modules:
                walk(cell, f"{prefix}{name}/")
            else:
                cells.append((f"{prefix}{name}", cell))

    walk(tops[0], "")
    return cells


def database_cells(path):
    """Instances of an OpenROAD database, read in a child openroad -python."""
    reader = ("import odb, sys\n"
              "db = odb.dbDatabase.create()\n"
              "odb.read_db(db, sys.argv[1])\n"
              "for inst in db.getChip().getBlock().getInsts():\n"
              "    print('CELL', inst.getName(), inst.getMaster().getName())\n")
    script = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"check_slvt_{os.getpid()}.py")
    with open(script, "w") as handle:
        handle.write(reader)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-no_init", script, path],
                                capture_output=True, text=True, timeout=900)
    finally:
        os.remove(script)
    cells = [tuple(line.split()[1:3]) for line in result.stdout.splitlines() if line.startswith("CELL ")]
    if result.returncode != 0 or not cells:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"check_slvt: could not read {path}")
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    if not os.path.isfile(path):
        sys.exit(f"check_slvt: no file {path}")
    cells = database_cells(path) if path.endswith(".odb") else netlist_cells(path)
    if not cells:
        sys.exit(f"check_slvt: no cells in {path}")

    counts = Counter(flavour(master) for _, master in cells)
    print(f"{path}: {len(cells)} instances")
    print(f"  {'flavour':<8}{'instances':>10}")
    for name in ("R", "L", "SL", "SRAM", "macro"):
        print(f"  {name:<8}{counts[name]:>10}")
    macros = Counter(master for _, master in cells if flavour(master) == "macro")
    for master, count in sorted(macros.items()):
        print(f"    {master} x{count}")

    slvt = [(name, master) for name, master in cells if flavour(master) == "SL"]
    for name, master in slvt[:20]:
        print(f"SLVT {name} {master}")
    if slvt:
        print(f"check_slvt: FAIL, {len(slvt)} SLVT instances")
        sys.exit(1)
    print("check_slvt: no SLVT instance")


if __name__ == "__main__":
    main()
