#!/usr/bin/env python3
"""Check that the placed north-edge pins of aft_top follow the pin list, bit by bit, west to east.

usage: check_pin_order.py DATABASE PIN_LIST
DATABASE is a placed .odb (read through openroad -python) or a DEF.
"""

import os
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"check_pin_order: FAIL: {message}")
    sys.exit(1)


# Pin list
def read_pin_list(path):
    bits = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the pin list: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bus = re.fullmatch(r"([A-Za-z_][\w]*)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            bits += [f"{name}[{index}]" for index in range(first, last + step, step)]
        elif re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])?", line):
            bits.append(line)
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not bits:
        fail(f"{path} lists no pin")
    if len(set(bits)) != len(bits):
        fail(f"{path} lists a bit twice")
    return bits


# Pins of a DEF: {name: (x_low, y_low, x_high, y_high)} and the die box, in DEF units
def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    die = re.search(r"\bDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"{path} has no rectangular DIEAREA")
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        shape = re.search(r"\+\s*LAYER\s+\S+(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed or not shape:
            pins[name] = None
            continue
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        corners = [rotate(orientation, px, py) for px, py in ((x0, y0), (x1, y1))]
        xs = [x + px for px, _ in corners]
        ys = [y + py for _, py in corners]
        pins[name] = (min(xs), min(ys), max(xs), max(ys))
    return pins, tuple(int(value) for value in die.groups())


def rotate(orientation, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        fail(f"unknown pin orientation {orientation}")
    return turns[orientation]


# Pins of an .odb, through openroad's Python
ODB_DUMP = """
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
print("DIE", die.xMin(), die.yMin(), die.xMax(), die.yMax())
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
    if not boxes:
        print("PIN", bterm.getName())
        continue
    print("PIN", bterm.getName(), min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
          max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
"""


def read_odb(path):
    script = Path(os.environ.get("TMPDIR", "/tmp")) / f"check_pin_order_{os.getpid()}.py"
    script.write_text(ODB_DUMP)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-python", str(script), path],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot run openroad on {path}: {error}")
    finally:
        script.unlink(missing_ok=True)
    die = None
    pins = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DIE"]:
            die = tuple(int(value) for value in words[1:5])
        elif words[:1] == ["PIN"]:
            pins[words[1]] = tuple(int(value) for value in words[2:6]) if len(words) == 6 else None
    if result.returncode != 0 or die is None:
        fail(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return pins, die


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    database, pin_list = sys.argv[1:]
    listed = read_pin_list(pin_list)
    if not Path(database).is_file():
        fail(f"no database {database}")
    if database.endswith(".odb"):
        pins, die = read_odb(database)
    else:
        pins, die = read_def(database)
    die_x0, die_y0, die_x1, die_y1 = die

    problems = []
    unknown = [bit for bit in listed if bit not in pins]
    if unknown:
        problems.append(f"{len(unknown)} listed bits are no port: {', '.join(unknown[:5])}")
    unplaced = [bit for bit in listed if bit in pins and pins[bit] is None]
    if unplaced:
        problems.append(f"{len(unplaced)} listed bits are not placed: {', '.join(unplaced[:5])}")

    # North edge, west to east
    north = sorted((box[0] + box[2], name) for name, box in pins.items() if box and box[3] == die_y1)
    if len(set(x for x, _ in north)) != len(north):
        problems.append("two north pins share a position")
    off_north = [bit for bit in listed if pins.get(bit) and pins[bit][3] != die_y1]
    if off_north:
        problems.append(f"{len(off_north)} listed bits are not on the north edge: {', '.join(off_north[:5])}")
    order = [name for _, name in north]
    extra = [name for name in order if name not in set(listed)]
    if extra:
        problems.append(f"{len(extra)} unlisted pins are on the north edge: {', '.join(extra[:5])}")
    for index, (seen, wanted) in enumerate(zip(order, listed)):
        if seen != wanted:
            problems.append(f"north pin {index} from the west is {seen}, where the list has {wanted}")
            break

    if problems:
        fail("; ".join(problems))
    print(f"check_pin_order: PASS: {len(listed)} bits on the north edge of {die_x1 - die_x0} x {die_y1 - die_y0} "
          f"units, west to east as {pin_list} lists them")


if __name__ == "__main__":
    main()
