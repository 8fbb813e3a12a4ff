#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput.py
# Workload throughput of a sign-off run by order
# ----------------------------------------------------------------------------
import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VIEWS = ("two", "four")
ORDERS = ("random", "rows", "columns")

# Simulations of the top's sign-off run, in the order of the table
NETLISTS = (
    ("RTL", "bench"),
    ("synthesis netlist", "gatesim/synth"),
    ("final netlist", "gatesim/final"),
)

ORDER_LINE = re.compile(
    r"^triangles_per_kcycle_(\w+)_views (\w+): .*, (\d+) per 1000 cycles$")
FIGURE_LINE = re.compile(r"^FIGURE triangles_per_kcycle_(\w+)_views (\d+)$")
TARGET_SENTENCE = re.compile(
    r"The\s+targets\s+are\s+(\d+)\s+with\s+two\s+views\s+and\s+(\d+)\s+with\s+four")


# ============================================================================
# Targets
# ============================================================================
# The targets are read from the specification's throughput section and must
# equal the goals of the locked limits, so that neither can drift alone.
def read_targets(specification, limits, failures):
    if not specification.is_file():
        failures.append(f"missing specification {specification}")
        return None, None
    lines = specification.read_text().splitlines()
    section = None
    body = []
    for index, line in enumerate(lines[:-1]):
        underline = lines[index + 1]
        is_heading = re.fullmatch(r"-{3,}", underline) and len(underline) >= len(line.strip())
        if is_heading and re.match(r"^\d+\.\d+ Throughput\b", line):
            section = line.strip()
            body = lines[index + 2:]
            break
    if section is None:
        failures.append(f"no throughput section in {specification}")
        return None, None
    for index, line in enumerate(body[:-1]):
        if re.fullmatch(r"[-=]{3,}", body[index + 1]) and line.strip():
            body = body[:index]
            break
    match = TARGET_SENTENCE.search(" ".join(body))
    if match is None:
        failures.append(f"no target sentence in section {section} of {specification}")
        return None, None
    targets = {"two": int(match.group(1)), "four": int(match.group(2))}

    if not limits.is_file():
        failures.append(f"missing limits {limits}")
        return targets, section
    try:
        goals = tomllib.loads(limits.read_text()).get("goal", [])
    except tomllib.TOMLDecodeError as error:
        failures.append(f"unreadable limits {limits}: {error}")
        return targets, section
    for views in VIEWS:
        figure = f"bench_triangles_per_kcycle_{views}_views"
        minimum = [goal.get("min") for goal in goals if goal.get("figure") == figure]
        if len(minimum) != 1:
            failures.append(f"{limits} has {len(minimum)} goals for {figure}, 1 expected")
        elif minimum[0] != targets[views]:
            failures.append(f"{limits} sets {figure} to {minimum[0]}, "
                         f"the specification to {targets[views]}")
    return targets, section


# ============================================================================
# Logs
# ============================================================================
def find_logs(folder, failures):
    if not folder.is_dir():
        failures.append(f"missing folder {folder}")
        return []
    logs = sorted(folder.glob("run.test=workload*.log"))
    commands = sorted(folder.glob("run.test=workload*.log.cmd"))
    for command in commands:
        log = command.with_suffix("")
        if not log.is_file():
            failures.append(f"missing log {log} (its command line is there)")
    if not logs and not commands:
        failures.append(f"no workload log in {folder}")
    return logs


def read_log(log, targets, failures):
    rates = {views: {} for views in VIEWS}
    figures = {}
    passed = False
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        where = f"{log}:{number}"
        if line.startswith("triangles_per_kcycle_"):
            match = ORDER_LINE.match(line)
            if match is None:
                failures.append(f"{where}: unparsed line: {line}")
                continue
            views, order, rate = match.group(1), match.group(2), int(match.group(3))
            if views not in VIEWS or order not in ORDERS:
                failures.append(f"{where}: unknown view count or order: {line}")
            elif order in rates[views]:
                failures.append(f"{where}: {views} views {order} given twice")
            else:
                rates[views][order] = rate
        elif line.startswith("FIGURE triangles_per_kcycle_"):
            match = FIGURE_LINE.match(line)
            if match is None:
                failures.append(f"{where}: unparsed line: {line}")
                continue
            views, figure = match.group(1), int(match.group(2))
            if views not in VIEWS:
                failures.append(f"{where}: unknown view count: {line}")
            elif views in figures:
                failures.append(f"{where}: {views} views figure given twice")
            else:
                figures[views] = figure
        elif line.strip() == "BENCH PASS":
            passed = True

    if not passed:
        failures.append(f"{log}: no BENCH PASS line")
    for views in VIEWS:
        target = targets[views] if targets else None
        for order in ORDERS:
            rate = rates[views].get(order)
            if rate is None:
                failures.append(f"{log}: {views} views, order {order} missing")
            elif target is not None and rate < target:
                failures.append(f"{log}: {views} views, order {order}: {rate} below the target {target}")
        figure = figures.get(views)
        if figure is None:
            failures.append(f"{log}: {views} views, FIGURE line missing")
            continue
        if target is not None and figure < target:
            failures.append(f"{log}: {views} views, FIGURE {figure} below the target {target}")
        if len(rates[views]) == len(ORDERS) and figure != min(rates[views].values()):
            failures.append(f"{log}: {views} views, FIGURE {figure} is not the lowest order "
                         f"({min(rates[views].values())})")
    return rates, figures


# ============================================================================
# Table
# ============================================================================
def simple_table(header_groups, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    spans = []
    start = 0
    for title, count in header_groups:
        spans.append((title, start, start + count))
        start += count
    for title, first, last in spans:
        span = sum(widths[first:last]) + 2 * (last - first - 1)
        if len(title) > span:
            widths[last - 1] += len(title) - span

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    group_cells = []
    group_rules = []
    for title, first, last in spans:
        span = sum(widths[first:last]) + 2 * (last - first - 1)
        group_cells.append((title or "\\").ljust(span))
        group_rules.append("-" * span)
    return [rule, "  ".join(group_cells).rstrip(), "  ".join(group_rules), line(header), rule,
            *[line(row) for row in rows], rule]


def main():
    parser = argparse.ArgumentParser(description="Workload throughput of a sign-off run")
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder of rast_top")
    parser.add_argument("--specification", type=Path, default=ROOT / "doc/specification.rst")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/rast_top.limits.toml")
    parser.add_argument("--out", type=Path, help="file for the table")
    arguments = parser.parse_args()

    failures = []
    targets, section = read_targets(arguments.specification, arguments.limits, failures)

    rows = []
    for netlist, folder in NETLISTS:
        for log in find_logs(arguments.run / folder, failures):
            rates, figures = read_log(log, targets, failures)
            row = [netlist, log.name.removeprefix("run.test=").removesuffix(".log")]
            for views in VIEWS:
                row += [rates[views].get(order, "-") for order in ORDERS]
                row.append(figures.get(views, "-"))
            rows.append(row)

    def target_of(views):
        return targets[views] if targets else "unknown"

    text = [
        f"Triangles per 1000 core cycles in the workload runs of {arguments.run.resolve()}.",
        f"Targets {target_of('two')} with two views and {target_of('four')} with four, "
        f"from the specification, Section {section or 'not found'}.",
        "",
        *simple_table(
            [("", 2), (f"Two views (target {target_of('two')})", 4),
             (f"Four views (target {target_of('four')})", 4)],
            ["Simulation", "Run", *(list(ORDERS) + ["figure"]) * 2],
            rows),
    ]
    print("\n".join(text))
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(".. Generated by flow/check/throughput.py, do not edit.\n\n"
                                 + "\n".join(text) + "\n")

    print()
    for failure in failures:
        print(f"  {failure}")
    print("THROUGHPUT FAIL" if failures else "THROUGHPUT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
