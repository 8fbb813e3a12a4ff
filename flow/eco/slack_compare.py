# ----------------------------------------------------------------------------
# slack_compare.py
# Endpoint slack of the ECO'd top against its start
# ----------------------------------------------------------------------------
import argparse
import sys

CHECKS = (("ss", "max", "setup at SS"), ("ff", "min", "hold at FF"))


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"slack_compare: unparsed line {number} of {path}: {line.strip()}")
            corner, side, pin, slack = fields
            try:
                slacks[(corner, side, pin)] = float(slack)
            except ValueError:
                sys.exit(f"slack_compare: unparsed slack on line {number} of {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--loss", type=float, default=2.0)
    parser.add_argument("--changed", action="append", default=[],
                        help="an endpoint whose logic the change replaces")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    start = read_slacks(options.start)
    final = read_slacks(options.final)
    lines = []
    failed = False
    for corner, side, label in CHECKS:
        keys = [key for key in start if key[0] == corner and key[1] == side]
        if not keys:
            sys.exit(f"slack_compare: no {label} endpoint in {options.start}")
        missing = [key[2] for key in keys if key not in final]
        new = [key for key in final if key[0] == corner and key[1] == side and key not in start]
        common = [key for key in keys if key in final]
        common = [key for key in common if key[2] not in options.changed]
        losses = sorted(((start[key] - final[key], key[2]) for key in common), reverse=True)
        over = [entry for entry in losses if entry[0] > options.loss]
        lines.append(f"{label}: {len(common)} endpoints of the start, {len(missing)} gone, "
                     f"{len(new)} new, {len(options.changed)} changed, "
                     f"{len(over)} lose more than {options.loss:.1f} ps")
        for limit in (20.0, 50.0, 100.0):
            near = [entry for entry in over if start[(corner, side, entry[1])] < limit]
            lines.append(f"  of those with less than {limit:.0f} ps at the start: {len(near)}")
        lines.append(f"  worst slack, start {min(start[k] for k in keys):.1f} ps, "
                     f"final {min(final[k] for k in final if k[0] == corner and k[1] == side):.1f} ps")
        lines.append("  largest losses (ps, start, final, endpoint):")
        for loss, pin in losses[:10]:
            key = (corner, side, pin)
            lines.append(f"    {loss:6.2f} {start[key]:8.2f} {final[key]:8.2f}  {pin}")
        lines.append("  ten worst at the start, then the ten worst in the final database:")
        for slack, pin in sorted((start[key], key[2]) for key in keys)[:10]:
            lines.append(f"    start {slack:8.2f}  {pin}")
        finals = sorted((final[key], key[2]) for key in final if key[0] == corner and key[1] == side)
        for slack, pin in finals[:10]:
            lines.append(f"    final {slack:8.2f}  {pin}")
        if missing or over:
            failed = True
    lines.append("SLACK COMPARE " + ("FAIL" if failed else "PASS"))
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
