#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH = [HERE / "bf_sync_model.sv", HERE / "crossing_tb.sv"]
RTL = ["bf_pkg.sv", "bf_control.sv", "bf_command_sync.sv", "bf_event_sync.sv", "bf_reset_sync.sv", "bf_loader.sv",
       "bf_ring_regs.sv", "bf_ring_if.sv", "bf_sram_taps.sv", "bf_gated_reg.sv", "bf_clock_gate.sv"]
MODELS = ["ICGx1_ASAP7_75t_L.v", "fakeram_256x64.v"]

# The three bounds, each named by the tail of its set_max_delay line.
BOUNDS = {
    "core_to_ring": r"-from\s+\[get_clocks\s+core_clk\]\s+-to\s+\[get_clocks\s+ring_clk\]",
    "ring_to_core": r"-from\s+\[get_clocks\s+ring_clk\]\s+-to\s+\[get_clocks\s+core_clk\]",
    "reset_pins": r"-from\s+\[get_ports\s+\{core_rst_n\s+ring_rst_n\}\]",
}

# Scenarios facing the ring domain loop over the ring-clocked synchronizers, those of a ring reset over the
# core-clocked ones. The 500 ps delay is the skew of the abandoned load's two toggles; a core reset meets
# the bound and the late stage only. The longest run first.
SCENARIOS = [
    ("command_lost", "ring", ["delay-bound", "late"]),
    ("abandoned_load", "ring", ["delay-500", "delay-bound", "late"]),
    ("abandon_then_core_reset", "ring", ["delay-bound", "late"]),
    ("ring_reset_after_write_word", "core", ["delay-500", "delay-bound", "late"]),
    ("ring_reset_after_load", "core", ["delay-500", "delay-bound", "late"]),
]
FLAG_CASES = {"abandoned_load": ["500", "bound"], "abandon_then_core_reset": ["bound"]}

# Field patterns of the ring reset cases, each a case of its own without a synchronizer setting. With a setting,
# a case keeps to one: op and address late after a word write, op and set bits 3 and 1 late after a load.
FIELD_PATTERNS = {"ring_reset_after_write_word": 6, "ring_reset_after_load": 5}
FIELD_PATTERN = {"ring_reset_after_write_word": 0, "ring_reset_after_load": 1}
# Commands met by a ring reset sweep the request synchronizer alone: its path from none up to the bound, a late
# first stage, and a path at the bound whose first stage resolves late only inside its aperture, with the ring
# clock's insertion delay added or not. These cases run longest, so they go first.
REQUEST_SYNC = "u_command_sync.u_request_sync"
REQUEST_SCENARIOS = ["ring_reset_during_write_word", "ring_reset_during_load"]
# An input that moves less than 20 ps before an edge is taken one edge late. This is about the setup time of the
# library's flops at the typical corner, and the bench places its edges inside it.
APERTURE_PS = 20.0
# The design allows the ring clock an insertion delay below one core_clk period, and these cases put it just below.
RING_INSERTION_PS = 930.0
REQUEST_MODES = [
    # mode, path delay, ring clock insertion delay, first stage
    ("delay-300", 300.0, 0.0, ""),
    ("delay-600", 600.0, 0.0, ""),
    ("delay-bound", "bound", 0.0, ""),
    ("late", None, 0.0, "late"),
    ("delay-bound-aperture", "bound", 0.0, "aperture"),
    (f"delay-bound-ring-insertion-{RING_INSERTION_PS:g}", "bound", RING_INSERTION_PS, ""),
    (f"delay-bound-ring-insertion-{RING_INSERTION_PS:g}-aperture", "bound", RING_INSERTION_PS, "aperture"),
]
CASE_TIMEOUT = 120
COMPILE_TIMEOUT = 120


@dataclass
class Case:
    ident: str
    scenario: str
    plusargs: list = field(default_factory=list)
    matches: int = 0


@dataclass
class Result:
    case: Case
    verdict: str
    passed: bool
    bench_failure: bool
    seconds: float


def fail(label, message):
    print(f"FAIL  crossing ({label}): {message}")
    sys.exit(1)


def read_bounds(label, constraints):
    if not constraints.is_file():
        fail(label, f"{constraints} is missing")
    text = constraints.read_text()
    bounds = {}
    for name, tail in BOUNDS.items():
        pattern = r"^\s*set_max_delay\s+([0-9]+(?:\.[0-9]+)?)\s+(?:-ignore_clock_latency\s+)?" + tail + r"\s*$"
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            fail(label, f"{constraints} has {len(found)} set_max_delay lines for {name.replace('_', ' ')}, not one")
        bounds[name] = float(found[0])
    return bounds


def compile_bench(label, rtl, sim, work, held_flag):
    sources = BENCH + [rtl / name for name in RTL] + [sim / name for name in MODELS]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(label, f"missing source {', '.join(missing)}")
    binary = work / "bench.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "crossing_tb", "-P", f"crossing_tb.HELD_FLAG={int(held_flag)}",
               "-o", str(binary)] + [str(path) for path in sources]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(label, "the bench compile timed out")
    log = work / "compile.log"
    log.write_text(" ".join(command) + "\n" + done.stdout + done.stderr)
    errors = [line for line in (done.stdout + done.stderr).splitlines() if "error" in line.lower()]
    if done.returncode != 0 or errors or not binary.is_file():
        fail(label, f"the bench does not compile ({errors[0] if errors else 'exit ' + str(done.returncode)}; log {log})")
    return binary


def run_case(binary, work, case, bound_args):
    log = work / "cases" / (case.ident.replace("/", "__") + ".log")
    command = ["vvp", "-n", str(binary), f"+scenario={case.scenario}", f"+case={case.ident}"] + bound_args + case.plusargs
    started = time.monotonic()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=CASE_TIMEOUT, cwd=work)
        output = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {CASE_TIMEOUT} s\n"
        code = None
    seconds = time.monotonic() - started
    log.write_text(" ".join(command) + "\n" + output)

    verdicts = [line for line in output.splitlines() if line.startswith(("PASS  ", "FAIL  "))]
    matched = len([line for line in output.splitlines()
                   if line.startswith(("SYNC DELAY ", "SYNC LATE ", "SYNC APERTURE "))])
    if code is None:
        return Result(case, f"FAIL  {case.ident}: timed out after {CASE_TIMEOUT} s", False, True, seconds)
    if len(verdicts) != 1:
        return Result(case, f"FAIL  {case.ident}: {len(verdicts)} verdicts, exit code {code} (log {log})", False, True,
                      seconds)
    verdict = verdicts[0]
    if matched != case.matches:
        return Result(case, f"FAIL  {case.ident}: {matched} synchronizers took the setting, not {case.matches}", False,
                      True, seconds)
    if verdict.startswith("PASS  ") and code == 0:
        return Result(case, verdict, True, False, seconds)
    if verdict.startswith("PASS  "):
        return Result(case, f"FAIL  {case.ident}: passed with exit code {code}", False, True, seconds)
    return Result(case, verdict, False, " points missed" not in verdict, seconds)


def discover(label, binary, work, bound_args):
    case = Case("discover", "discover")
    result = run_case(binary, work, case, bound_args)
    if not result.passed:
        fail(label, f"the synchronizer list run failed: {result.verdict}")
    syncs = []
    log = (work / "cases" / "discover.log").read_text()
    for line in log.splitlines():
        parts = line.split()
        if len(parts) == 4 and parts[0] == "SYNC" and parts[2] in ("ring", "core"):
            syncs.append((parts[1], parts[2], parts[3]))
    if not syncs:
        fail(label, "no synchronizer was found in the design")
    return sorted(syncs)


def build_cases(label, syncs, bounds, held_flag):
    cases = []
    request_paths = [path for path, _, _ in syncs if path.split(".dut.", 1)[-1] == REQUEST_SYNC]
    if len(request_paths) != 1:
        fail(label, f"{len(request_paths)} synchronizers are named {REQUEST_SYNC}, not one")
    for scenario in REQUEST_SCENARIOS:
        cases.append(Case(f"{scenario}/none", scenario))
        for mode, wanted, insertion, stage in REQUEST_MODES:
            settings = []
            if wanted is not None:
                delay = bounds["ring_to_core"] if wanted == "bound" else min(wanted, bounds["ring_to_core"])
                settings += [f"+sync_delay={request_paths[0]}", f"+sync_delay_ps={delay:g}"]
            if insertion:
                settings.append(f"+ring_insertion_ps={insertion:g}")
            if stage == "late":
                settings.append(f"+sync_late={request_paths[0]}")
            elif stage == "aperture":
                settings += [f"+sync_aperture={request_paths[0]}", f"+sync_aperture_ps={APERTURE_PS:g}"]
            matches = int(wanted is not None) + int(stage != "")
            cases.append(Case(f"{scenario}/{mode}/{REQUEST_SYNC}", scenario, settings, matches))

    for scenario, domain, modes in SCENARIOS:
        if scenario in FIELD_PATTERNS:
            for pattern in range(FIELD_PATTERNS[scenario]):
                cases.append(Case(f"{scenario}/none/fields-{pattern}", scenario, [f"+field_pattern={pattern}"]))
        else:
            cases.append(Case(f"{scenario}/none", scenario))
        for path, sync_domain, source in syncs:
            if sync_domain != domain:
                continue
            if source == "reset":
                bound = bounds["reset_pins"]
            elif domain == "ring":
                bound = bounds["core_to_ring"]
            else:
                bound = bounds["ring_to_core"]
            name = path.split(".dut.", 1)[-1]
            fields = [f"+field_pattern={FIELD_PATTERN[scenario]}"] if scenario in FIELD_PATTERN else []
            for mode in modes:
                if mode == "late":
                    settings = [f"+sync_late={path}"]
                else:
                    delay = min(500.0, bound) if mode == "delay-500" else bound
                    settings = [f"+sync_delay={path}", f"+sync_delay_ps={delay:g}"]
                cases.append(Case(f"{scenario}/{mode}/{name}", scenario, settings + fields, 1))
        if held_flag:
            for mode in FLAG_CASES.get(scenario, []):
                delay = min(500.0, bounds["core_to_ring"]) if mode == "500" else bounds["core_to_ring"]
                cases.append(Case(f"{scenario}/flag-{mode}", scenario, [f"+flag_delay_ps={delay:g}"]))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--sim", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--no-held-flag", action="store_true")
    parser.add_argument("--expect-fail", action="append", default=[])
    parser.add_argument("--only-expected", action="store_true")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    args = parser.parse_args()

    label = args.label
    held_flag = not args.no_held_flag
    args.work = args.work.resolve()
    started = time.monotonic()
    (args.work / "cases").mkdir(parents=True, exist_ok=True)
    for old in (args.work / "cases").glob("*.log"):
        old.unlink()

    # BOUNDS AND BUILD
    bounds = read_bounds(label, args.constraints)
    print(f"crossing ({label}): bounds from {args.constraints}: core_clk to ring_clk {bounds['core_to_ring']:g} ps, "
          f"ring_clk to core_clk {bounds['ring_to_core']:g} ps, reset pins {bounds['reset_pins']:g} ps")
    bound_args = [f"+core_to_ring_ps={bounds['core_to_ring']:g}", f"+ring_to_core_ps={bounds['ring_to_core']:g}",
                  f"+reset_pins_ps={bounds['reset_pins']:g}"]
    binary = compile_bench(label, args.rtl, args.sim, args.work, held_flag)

    # CASES
    syncs = discover(label, binary, args.work, bound_args)
    for path, domain, source in syncs:
        print(f"crossing ({label}): synchronizer {path.split('.dut.', 1)[-1]} on {domain}_clk, input {source}")
    cases = build_cases(label, syncs, bounds, held_flag)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda case: run_case(binary, args.work, case, bound_args), cases))

    # REPORT
    for result in results:
        print(result.verdict)
    passed = [result for result in results if result.passed]
    failed = [result for result in results if not result.passed]
    bench_failures = [result for result in failed if result.bench_failure]
    slowest = max(results, key=lambda result: result.seconds)
    print(f"crossing ({label}): {len(results)} cases, {len(passed)} passed, {len(failed)} failed, "
          f"{time.monotonic() - started:.1f} s (slowest case {slowest.case.ident}, {slowest.seconds:.1f} s)")

    if not args.expect_fail:
        if failed:
            print(f"FAIL  crossing ({label}): {len(failed)} cases failed, logs in {args.work / 'cases'}")
            sys.exit(1)
        print(f"PASS  crossing ({label}): all {len(results)} cases passed")
        return

    # EXPECTED FAILURES
    # A bench failure never stands in for a design failure.
    if bench_failures:
        print(f"FAIL  crossing ({label}): {len(bench_failures)} cases failed in the bench, not in the design")
        sys.exit(1)
    unmet = [prefix for prefix in args.expect_fail
             if not any(result.case.ident.startswith(prefix) for result in failed)]
    for prefix in args.expect_fail:
        hits = [result.case.ident for result in failed if result.case.ident.startswith(prefix)]
        print(f"crossing ({label}): expected to fail: {prefix}: {len(hits)} failed{': ' if hits else ''}"
              f"{', '.join(hits)}")
    if unmet:
        print(f"FAIL  crossing ({label}): expected failures not seen: {', '.join(unmet)}")
        sys.exit(1)
    unexpected = [result.case.ident for result in failed
                  if not any(result.case.ident.startswith(prefix) for prefix in args.expect_fail)]
    if args.only_expected and unexpected:
        print(f"FAIL  crossing ({label}): {len(unexpected)} cases failed without being expected: "
              f"{', '.join(unexpected)}")
        sys.exit(1)
    print(f"PASS  crossing ({label}): the expected cases fail ({len(failed)} of {len(results)} cases failed)")


if __name__ == "__main__":
    main()
