#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ownership.py
# Tile ownership of setup and walker against the rule
# ----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECK = Path(__file__).resolve().parent
VERILATOR = ["verilator", "--cc", "--exe", "--build", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
VIEW_CODES = (0, 1, 2, 3)

# Cases that each stage must report: both axes of every block range, pixel
# offset and scale; every offset at every scale; the bin ranges and block
# boxes of ownership_path.cpp under every view count
BIN_RANGES = sum(min(16, 128 - first) + (first + 16 < 128) + (first >= 16) for first in range(128))
EXPECTED = {
    "axis": 2 * (512 * 513 // 2) * 4097 * 3,
    "config": 65536 * 3,
    "bins": len(VIEW_CODES) * BIN_RANGES ** 2,
    "blocks": len(VIEW_CODES) * 2 * (32 * 33 // 2) ** 2,
}

RESULT_AXIS = re.compile(r"^RESULT axis (cols|rows) (\d+) (\d+)$")
RESULT_PATH = re.compile(r"^RESULT path (config|bins|blocks) (\d) (\d+) (\d+) (\d+)$")
MISMATCH = re.compile(r"^MISMATCH (axis|path) .+$")


def fail(message):
    print(f"ownership: {message}")
    print("OWNERSHIP FAIL")
    sys.exit(1)


def build(name, top, sources, out, jobs, timeout):
    log = out / f"{name}_build.log"
    command = VERILATOR + ["-j", str(jobs), "--top-module", top, "--Mdir", str(out / name), "-o", name,
                           "-CFLAGS", f"-O2 -I{CHECK}"] + [str(source) for source in sources]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"build of {name} did not finish: {error}")
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        fail(f"build of {name} failed, log {log}")
    return out / name / name


def run(command, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return command, None, "", f"time-out after {timeout} s", 0.0
    except OSError as error:
        return command, None, "", str(error), 0.0
    return command, result.returncode, result.stdout, result.stderr, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--parts", type=int, default=8)
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        if not source.is_file():
            fail(f"missing source {source}")

    # ============================================================================
    # Builds
    # ============================================================================
    axis = build("axis", "rast_ownership_axis",
                 args.sources + [CHECK / "ownership_axis.sv", CHECK / "ownership_axis.cpp"],
                 args.out, args.jobs, args.timeout)
    path = build("path", "rast_ownership_path",
                 args.sources + [CHECK / "ownership_path.sv", CHECK / "ownership_path.cpp"],
                 args.out, args.jobs, args.timeout)

    # ============================================================================
    # Runs
    # ============================================================================
    commands = []
    for axis_name in ("cols", "rows"):
        for part in range(args.parts):
            commands.append([str(axis), axis_name, str(part), str(args.parts)])
    commands.append([str(path), "config", "0"])
    for stage in ("bins", "blocks"):
        for code in VIEW_CODES:
            commands.append([str(path), stage, str(code)])

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda command: run(command, args.timeout), commands))

    # ============================================================================
    # Results
    # ============================================================================
    problems = []
    cases = {"axis": 0, "config": 0, "bins": 0, "blocks": 0}
    mismatches = 0
    unsent = 0
    mismatch_lines = []
    with open(args.out / "run.log", "w") as log:
        for command, status, stdout, stderr, seconds in results:
            name = " ".join(Path(command[0]).name if i == 0 else word for i, word in enumerate(command))
            log.write(f"# {name}, exit {status}, {seconds:.1f} s\n{stdout}{stderr}")
            if status is None:
                problems.append(f"{name}: {stderr}")
                continue
            if stderr.strip():
                problems.append(f"{name}: wrote to stderr: {stderr.strip().splitlines()[0]}")
            found = 0
            faults = 0
            for line in stdout.splitlines():
                if match := RESULT_AXIS.match(line):
                    found += 1
                    cases["axis"] += int(match[2])
                    faults += int(match[3])
                    mismatches += int(match[3])
                elif match := RESULT_PATH.match(line):
                    found += 1
                    cases[match[1]] += int(match[3])
                    faults += int(match[4]) + int(match[5])
                    mismatches += int(match[4])
                    unsent += int(match[5])
                elif MISMATCH.match(line):
                    mismatch_lines.append(line)
                else:
                    problems.append(f"{name}: unparsed line: {line}")
            if found != 1:
                problems.append(f"{name}: {found} result lines, exit {status}")
            elif (status != 0) != (faults > 0):
                problems.append(f"{name}: exit {status} with {faults} mismatches")

    for line in mismatch_lines[:20]:
        print(line)
    for problem in problems:
        print(f"ownership: {problem}")

    for stage, count in EXPECTED.items():
        if cases[stage] != count:
            problems.append(f"{stage}: {cases[stage]:,} cases, {count:,} expected")
            print(f"ownership: {problems[-1]}")

    total = sum(cases.values())
    print(f"view box axes    {cases['axis']:>14,} cases (blocks, pixel offset, scale)")
    print(f"configurations   {cases['config']:>14,} commits (offset, scale, view count)")
    print(f"bin ranges       {cases['bins']:>14,} triangles x 8 tiles")
    print(f"block boxes      {cases['blocks']:>14,} triangles x 8 tiles")
    print(f"ownership: {total:,} cases compared, {mismatches} mismatches, "
          f"{unsent} sent to a tile without an own block")
    if problems or mismatches or unsent or total == 0:
        print("OWNERSHIP FAIL")
        return 1
    print("OWNERSHIP PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"ownership: {type(error).__name__}: {error}")
        print("OWNERSHIP FAIL")
        status = 1
    sys.exit(status)
