#!/usr/bin/env python3
"""Four-state simulation of aft_top in Icarus: no control output is X or Z after reset.

usage: xcheck.py [DESIGN_JSON]   (default designs/aft_top.json)
The RTL comes from the design's file list, the SRAM models from macros/, and the clock
gate cell from the kit's own Verilog, read in place.

Icarus cannot read some of the SystemVerilog in the RTL (variable selects of packed
multi-dimensional arrays, named assignment patterns), so Yosys's slang front end first
elaborates the RTL into plain Verilog, with processes only and no optimization. Its
muxes are written as ?:, which is at least as pessimistic about X as an if statement.
"""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "xcheck"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
# The ICG cell and the latch primitive that its model uses
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
KIT_LIBERTY = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
TIMEOUT_SECONDS = 600


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) > 2:
        print(__doc__.strip())
        sys.exit(2)
    design = Path(sys.argv[1]) if len(sys.argv) == 2 else ROOT / "designs" / "aft_top.json"
    if not design.is_absolute():
        design = ROOT / design
    try:
        listed = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the file list of {design}: {error}")

    # Sources
    rtl = [ROOT / name for name in listed if not name.startswith("macros/")]
    macros = sorted((ROOT / "macros").glob("*.sv"))
    kit = FLOW_HOME / "platforms" / "asap7"
    models = [kit / "verilog" / "stdcell" / name for name in KIT_MODELS]
    liberty = kit / "lib" / "NLDM" / KIT_LIBERTY
    bench = HERE / "aft_xcheck_tb.sv"
    missing = [str(path) for path in rtl + macros + models + [liberty, bench] if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    if not macros:
        fail("no SRAM models in macros/")
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)

    # Elaboration
    elaborated = BUILD / "aft_top_elaborated.v"
    script = BUILD / "elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {liberty}",
        "read_verilog -sv -lib " + " ".join(str(path) for path in macros),
        "read_slang --top aft_top " + " ".join(str(path) for path in rtl),
        "hierarchy -check -top aft_top",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-l", str(BUILD / "elaborate.log"), str(script)],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not elaborated.is_file():
        fail(f"yosys could not elaborate the RTL, see {BUILD / 'elaborate.log'}:\n{result.stderr[-2000:]}")

    # Build
    image = BUILD / "aft_xcheck.vvp"
    files = [bench, elaborated] + macros + models
    compile_command = ["iverilog", "-g2012", "-s", "aft_xcheck_tb", "-o", str(image)] + [str(path) for path in files]
    (BUILD / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "sorry: ifnone with an edge-sensitive path" not in line]
    (BUILD / "compile.log").write_text("\n".join(messages) + "\n")
    if result.returncode != 0:
        fail("iverilog stopped:\n" + "\n".join(messages[:30]))

    # Run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=TIMEOUT_SECONDS, cwd=BUILD)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIMEOUT_SECONDS} s")
    output = result.stdout + result.stderr
    (BUILD / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or lines[-1] != "XCHECK PASS":
        fail(f"see {BUILD / 'run.log'}")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
