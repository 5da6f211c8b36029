#!/usr/bin/env python3
"""Write the placement excerpt of one level for runs/: figures at SS, congestion, scan, run times."""

import re
import sys
from pathlib import Path

STAGES = ("3_3_place_gp", "3_5_place_dp")
FIGURES = ("wns_ps", "tns_ps", "hold_wns_ps", "utilization_pct", "cells", "flops",
           "cell_area_um2", "macro_area_um2", "core_area_um2")


def read(path):
    try:
        return Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        sys.exit(f"place_summary: {error}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: place_summary.py LEVEL WORK_HOME OUTPUT")
    level, work, output = sys.argv[1:]
    logs = Path(work) / "logs" / "asap7" / level / "base"

    figures = {}
    for stage in STAGES:
        values = {}
        for line in read(logs / f"report_{stage}.log"):
            if line.startswith("REPORT "):
                _, key, value = line.split(maxsplit=2)
                values[key] = value
        missing = [key for key in FIGURES if key not in values]
        if missing:
            sys.exit(f"place_summary: {stage} report lacks {missing}")
        figures[stage] = values

    out = [f"{level} placement, figures at SS (0.63 V, 100 C), scan flops in", ""]
    out.append(f"{'figure':<18}" + "".join(f"{s:>16}" for s in STAGES))
    for key in FIGURES:
        out.append(f"{key:<18}" + "".join(f"{figures[s][key]:>16}" for s in STAGES))

    out += ["", "Congestion estimate (RUDY), last routability pass of global placement:"]
    placement = read(logs / "3_3_place_gp.log")
    rudy = [line.strip() for line in placement if re.search(r"GPL-004[1-7]", line)]
    out += ["  " + line for line in rudy[-7:]]
    out += ["", "Scan:"]
    for log in ("2_1_floorplan.log", "3_3_place_gp.log"):
        out += ["  " + line.strip() for line in read(logs / log) if re.search(r"FLW-09(23|35)", line)]

    out += ["", "Worst endpoints after detailed placement:"]
    lines = read(logs / "report_3_5_place_dp.log")
    start = next((i for i, line in enumerate(lines) if line.startswith("Endpoint")), None)
    if start is not None:
        out += ["  " + line for line in lines[start:start + 12]]

    out += ["", "Run times:"]
    for log in sorted(logs.glob("[123]_*.log")):
        for line in read(log):
            match = re.match(r"Elapsed time: (\S+)\[h:\]min:sec\. CPU time: user (\S+)", line)
            if match:
                out.append(f"  {log.stem:<24} {match.group(1):>10} elapsed {float(match.group(2)):>8.0f} s user")
    Path(output).write_text("\n".join(out) + "\n")
    print(f"place_summary: wrote {output}")


if __name__ == "__main__":
    main()
