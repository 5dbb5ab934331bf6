#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py - Icarus power-up run for unknown control outputs
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models  # noqa: E402

BENCH           = Path(__file__).resolve().parent / "four_state_tb.sv"
MACRO_MODELS    = ["tb/models/fakeram7_128x64.sv", "tests/unit/lane/fakeram_256x64_model.sv"]
PACKET          = "tests/cases/directed/in.hex"
COMPILE_SECONDS = 1200
RUN_SECONDS     = 1800


def summary(verdict, figures):
    print(f"CHECK four_state {verdict} {figures}")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--packet", default=PACKET)
    parser.add_argument("--blocks", type=int, default=4, help="code-block packets sent after the configuration")
    parser.add_argument("--out", default="build/checks/four_state")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist, arguments.packet, *MACRO_MODELS]:
        if not Path(path).is_file():
            summary("FAIL", f"could not run: missing {path}")
    models = out_dir / "cells.v"
    write_models(models, pessimistic=True)

    # The RTL's named assignment patterns are beyond Icarus, so the synthesized netlist is run.
    simulation = out_dir / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(simulation),
               str(BENCH), arguments.netlist, str(models), *MACRO_MODELS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    (out_dir / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        summary("FAIL", f"could not run: iverilog failed, see {out_dir}/iverilog.log")

    result = subprocess.run(["vvp", "-n", str(simulation), f"+packet={arguments.packet}",
                             f"+blocks={arguments.blocks}"],
                            capture_output=True, text=True, timeout=RUN_SECONDS)
    (out_dir / "simulation.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"four_state: {line}")
    match = re.search(r"^FOUR_STATE edges (\d+) unknown (\d+) beats (\d+) accepted (\d+) blocks (\d+) records (\d+)$",
                      result.stdout, re.M)
    if result.returncode != 0 or not match:
        summary("FAIL", f"could not run: no result line, see {out_dir}/simulation.log")
    edges, unknown, beats, accepted, blocks, records = (int(value) for value in match.groups())
    figures = (f"{unknown} of {edges} sampled edges with an unknown control output, "
               f"{accepted} of {beats} packet beats accepted, {records} records out of {arguments.blocks} "
               f"code-block packets wanted and {blocks} sent")
    passed = (unknown == 0 and accepted == beats and edges > 0 and blocks == arguments.blocks
              and records == blocks)
    summary("PASS" if passed else "FAIL", figures)


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError) as error:
        summary("FAIL", f"could not run: {error}")
    except SystemExit as error:
        if error.code not in (0, 1):
            summary("FAIL", f"could not run: {error.code}")
        raise
