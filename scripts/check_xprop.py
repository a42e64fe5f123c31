#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_run import design_files, run_logged

MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v", "sim/ICGx1_ASAP7_75t_L.v"]
TESTBENCH = "scripts/check_xprop_tb.v"


def fail(message):
    print(f"FAIL  four-state simulation after reset: {message}")
    sys.exit(1)


def run(command, log, timeout):
    code, output = run_logged(command, log, timeout, fail)
    if code != 0:
        fail(f"{command[0]} stopped with code {code} (log {log})")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/own-checks/xprop")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = design_files(args.design, MODELS + [TESTBENCH], fail)

    # ELABORATION
    # The tile is elaborated on its own and then stands as a black box in the top, so that the
    # netlist keeps one bf_tile module for the eight instances. Clock gates and SRAMs stay models.
    tile_netlist = work / "bf_tile_rtl.v"
    top_netlist = work / "bf_top_rtl.v"
    top_files = [path for path in files if Path(path).name != "bf_tile.sv"]
    models = " ".join(MODELS)
    script = "\n".join([
        f"read_verilog -lib {models}",
        f"read_slang {' '.join(files)} --top bf_tile",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {tile_netlist}",
        "design -reset",
        f"read_verilog -lib {models} {tile_netlist}",
        f"read_slang {' '.join(top_files)} --top bf_top",
        "hierarchy -check -top bf_top",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {top_netlist}",
        "",
    ])
    (work / "elaborate.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "elaborate.ys")], work / "yosys.log", 120)

    # Initial values would hide the power-up state that this check is about.
    for netlist in (tile_netlist, top_netlist):
        if "initial" in netlist.read_text():
            fail(f"{netlist} sets initial values")

    # SIMULATION
    simulation = work / "check_xprop.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "check_xprop_tb", TESTBENCH,
         str(top_netlist), str(tile_netlist)] + MODELS, work / "iverilog.log", 120)
    output = run(["vvp", "-n", str(simulation)], work / "vvp.log", 240)

    verdicts = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in output.splitlines():
        if line.startswith("xprop:"):
            print(line)
    if len(verdicts) != 1:
        fail(f"the simulation gave no verdict (log {work / 'vvp.log'})")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("PASS") else 1)


if __name__ == "__main__":
    main()
