#!/usr/bin/env python3
import argparse
import shutil
import sys
import time
from pathlib import Path

from check_run import bench_files, design_files, run_logged

MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v", "sim/ICGx1_ASAP7_75t_L.v"]
TEST = "ring_reset_edge"
SYNCHRONIZER = "bf_reset_sync.sv"
MISMATCH = "after the first ring edge of a ring reset"

# Stage2 moves to a clocked process of its own without the asynchronous set. The edit changes all four
# instances of the synchronizer, not only the ring one.
RESET_BLOCK = """  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end
"""
UNRESET_BLOCK = """  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end
"""


def fail(message):
    print(f"FAIL  reset synchronizer: {message}")
    sys.exit(1)


def run(command, log, timeout):
    return run_logged(command, log, timeout, fail)


def simulate(label, rtl, bench, work):
    work.mkdir(parents=True, exist_ok=True)
    build = work / "obj"
    binary = build / "bench"
    binary.unlink(missing_ok=True)
    started = time.monotonic()

    code, _ = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--build-jobs", "4", "--Mdir",
                   str(build), "--top-module", "bf_tb", "-o", "bench"] + MODELS + rtl + bench,
                  work / "verilator.log", 420)
    if code != 0 or not binary.is_file():
        fail(f"the bench does not build on the {label} (log {work / 'verilator.log'})")

    code, output = run([str(binary), f"+test={TEST}", "+seed=1", "+verilator+seed+1"], work / "simulation.log", 120)
    verdicts = [line for line in output.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    mismatches = [line for line in output.splitlines() if line.startswith("MISMATCH")]
    if len(verdicts) != 1:
        fail(f"the bench gave no verdict on the {label}, exit code {code} (log {work / 'simulation.log'})")
    print(f"reset sync: {label}: {verdicts[0]} in {time.monotonic() - started:.0f} s")
    for line in mismatches[:4]:
        print(f"reset sync:   {line}")
    return verdicts[0], mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/own-checks/reset-sync")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = bench_files(args.design, fail)
    files = design_files(args.design, MODELS + bench, fail)
    if not any(Path(path).name == SYNCHRONIZER for path in files):
        fail(f"{SYNCHRONIZER} is not in the RTL list of {args.design}")

    # MUTANT COPY
    mutant = work / "mutant"
    shutil.rmtree(mutant, ignore_errors=True)
    mutant_files = []
    for path in files:
        copy = mutant / path
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = Path(path).read_text()
        if Path(path).name == SYNCHRONIZER:
            if text.count(RESET_BLOCK) != 1:
                fail(f"the reset block of stage2 in {path} is not as expected, so no mutant was made")
            text = text.replace(RESET_BLOCK, UNRESET_BLOCK)
        copy.write_text(text)
        mutant_files.append(str(copy))

    # SIMULATIONS
    verdict, mismatches = simulate("RTL as committed", files, bench, work / "rtl")
    if not verdict.startswith("BENCH PASS"):
        fail(f"the {TEST} run fails on the RTL as committed: {(mismatches or [verdict])[0]}")

    verdict, mismatches = simulate("RTL with stage2 unreset", mutant_files, bench, work / "unreset")
    if verdict.startswith("BENCH PASS"):
        fail(f"the {TEST} run passes with stage2 of the reset synchronizer left unreset")
    if not any(MISMATCH in line for line in mismatches):
        fail(f"the {TEST} run fails with stage2 unreset, but not on the ring outputs after the first edge")

    print(f"PASS  reset synchronizer: the {TEST} run passes on the RTL and catches stage2 left unreset")


if __name__ == "__main__":
    main()
