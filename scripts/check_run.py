import json
import subprocess
from pathlib import Path


def run_logged(command, log, timeout, fail):
    """Run a tool with its output in a log; a missing tool or a time-out goes to fail()."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} took longer than {timeout} s (log {log})")
    return result.returncode, Path(log).read_text(errors="replace")


def bench_files(design, fail):
    """The bench's own files (model and testbench) from design.json."""
    try:
        files = json.loads(Path(design).read_text())["bench"]["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the bench files from {design} ({error})")
    return files


def design_files(design, extra, fail):
    """The RTL list of design.json, with it and every extra file checked to exist."""
    try:
        files = json.loads(Path(design).read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL list from {design} ({error})")
    for path in files + extra:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    return files
