# ----------------------------------------------------------------------------
# loss_causes.py
# Where the ECO's slack losses arise: start and ECO'd paths, point by point
# ----------------------------------------------------------------------------
# Three steps, run by 'make eco-losses' (flow/eco/drained.mk):
#   endpoints  the endpoints that lose more than --loss ps (slack_compare.py's
#              reports), for loss_paths.tcl
#   points     compares the worst paths of both databases point by point and
#              names, for each endpoint, the point whose own delay changed the
#              most against the check (arrival for setup, the capture clock for
#              hold, and the reverse); writes those pins for loss_nets.tcl
#   classify   with loss_nets.tcl's records of both databases, sorts the
#              endpoints by what happened to the net at that point: it gained
#              or lost a pin, its wire was moved, or neither (coupling to a
#              changed wire nearby, or a changed slew upstream)
# Any line or report it cannot read stops it with an error.
import argparse
import collections
import re
import sys
import tkinter

POINT = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack\s+\((MET|VIOLATED)\)")


def fail(message):
    sys.exit(f"loss_causes: {message}")


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed line {number} of {path}")
            slacks[tuple(fields[:3])] = float(fields[3])
    return slacks


def endpoints(options):
    start = read_slacks(options.start)
    final = read_slacks(options.final)
    losers = [key for key in start
              if key in final and key[2] not in options.changed
              and start[key] - final[key] > options.loss]
    with open(options.out, "w") as file:
        for key in losers:
            file.write(" ".join(key) + "\n")
    print(f"loss_causes: {len(losers)} endpoints lose more than {options.loss} ps")


def read_paths(path):
    """Each endpoint's arrival and required points: (pin, cell, time)."""
    paths = {}
    record = None
    with open(path) as file:
        for line in file:
            if line.startswith("=== "):
                key = tuple(line.split()[1:4])
                record = paths[key] = {"arr": [], "req": [], "slack": None, "part": "arr"}
                continue
            if record is None:
                continue
            if "data arrival time" in line and record["part"] == "arr":
                record["part"] = "req"
                continue
            if "data required time" in line and record["part"] == "req":
                record["part"] = "end"
                continue
            match = SLACK.match(line)
            if match:
                record["slack"] = float(match.group(1))
                continue
            match = POINT.match(line)
            if match and record["part"] in ("arr", "req"):
                record[record["part"]].append((match.group(2), match.group(3), float(match.group(1))))
    for key, record in paths.items():
        if record["slack"] is None or not record["arr"]:
            fail(f"no path or slack read for {' '.join(key)} in {path}")
    return paths


def steps(points):
    previous = 0.0
    for pin, cell, time in points:
        yield pin, cell, time - previous
        previous = time


def points(options):
    start = read_paths(options.start)
    final = read_paths(options.final)
    if set(start) != set(final):
        fail("the two path reports name different endpoints")
    pins = set()
    with open(options.out, "w") as file:
        for key in sorted(start):
            corner, side, endpoint = key
            loss = start[key]["slack"] - final[key]["slack"]
            # A later arrival costs setup and a later capture clock costs hold
            signs = (("arr", 1), ("req", -1)) if side == "max" else (("arr", -1), ("req", 1))
            best = None
            changed_path = False
            for part, sign in signs:
                before = {pin: delay for pin, cell, delay in steps(start[key][part])}
                if [p[0] for p in start[key][part]] != [p[0] for p in final[key][part]]:
                    changed_path = True
                for pin, cell, delay in steps(final[key][part]):
                    if pin in before:
                        cost = (delay - before[pin]) * sign
                        if best is None or cost > best[3]:
                            best = (part, pin, cell, cost)
            part, pin, cell, cost = best
            file.write(f"{corner} {side} {loss:.2f} {endpoint} {part} {pin} {cell} {cost:.2f} "
                       f"{'other-path' if changed_path else 'same-path'}\n")
            pins.add(pin)
    with open(options.pins, "w") as file:
        for pin in sorted(pins):
            slash = pin.rfind("/")
            if slash < 0:
                file.write(pin + "\n")
            else:
                instance = pin[:slash].replace("[", "\\[").replace("]", "\\]")
                file.write(instance + pin[slash:] + "\n")
    print(f"loss_causes: {len(start)} endpoints, {len(pins)} points named")


def read_nets(path, tcl):
    records = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            try:
                pin, net, inputs = tcl.splitlist(line.rstrip("\n"))
                net = tcl.splitlist(net)
                inputs = [tcl.splitlist(entry) for entry in tcl.splitlist(inputs)]
            except (ValueError, tkinter.TclError):
                fail(f"unparsed line {number} of {path}")
            records[pin.replace("\\[", "[").replace("\\]", "]")] = (net, inputs)
    return records


def classify(options):
    tcl = tkinter.Tcl()
    start = read_nets(options.start_nets, tcl)
    final = read_nets(options.final_nets, tcl)

    def change(before, after):
        # name, terminal count, wire checksum, terminal checksum
        if before[3] != after[3]:
            return "gained or lost a pin"
        if before[2] != after[2]:
            return "wire moved"
        return None

    causes = collections.Counter()
    nets = collections.Counter()
    rows = []
    with open(options.points) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 9:
                fail(f"unparsed line {number} of {options.points}")
            corner, side, loss, endpoint, part, pin, cell, cost, path = fields
            if pin not in start or pin not in final:
                fail(f"no net record for {pin}")
            (net_before, inputs_before), (net_after, inputs_after) = start[pin], final[pin]
            what = change(net_before, net_after)
            net = net_after[0]
            place = "at the point's net"
            if what is None:
                for before, after in zip(inputs_before, inputs_after):
                    what = change(before, after)
                    if what:
                        net = after[0]
                        place = "at the cell's input net"
                        break
            if what is None:
                what, place, net = "neither", "", net_after[0]
            clock = " (clock)" if "clk" in net else ""
            label = f"{what} {place}{clock}".strip()
            causes[(corner, side, label)] += 1
            nets[(corner, side, label, net)] += 1
            rows.append(f"{corner} {side} {float(loss):6.2f} {endpoint} <- {pin} {part} "
                        f"{float(cost):+.2f} ps: {label}: {net}")

    lines = ["ECO slack losses by cause (loss_causes.py)", ""]
    for corner, side, name in (("ss", "max", "setup at SS"), ("ff", "min", "hold at FF")):
        total = sum(count for key, count in causes.items() if key[:2] == (corner, side))
        lines.append(f"{name}: {total} endpoints")
        for (c, s, label), count in causes.most_common():
            if (c, s) == (corner, side):
                lines.append(f"  {count:5d}  {label}")
        lines.append("  nets behind the most endpoints:")
        for (c, s, label, net), count in nets.most_common():
            if (c, s) == (corner, side) and count >= options.min_count:
                lines.append(f"  {count:5d}  {net}  ({label})")
        lines.append("")
    lines.append("Endpoints (loss ps, endpoint <- point, part, the point's own change):")
    lines.extend(rows)
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("endpoints")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--loss", type=float, default=2.0)
    step.add_argument("--changed", action="append", default=[])
    step.add_argument("--out", required=True)
    step = sub.add_parser("points")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--pins", required=True)
    step = sub.add_parser("classify")
    step.add_argument("--points", required=True)
    step.add_argument("--start-nets", required=True)
    step.add_argument("--final-nets", required=True)
    step.add_argument("--min-count", type=int, default=4)
    step.add_argument("--out", required=True)
    options = parser.parse_args()
    {"endpoints": endpoints, "points": points, "classify": classify}[options.step](options)


if __name__ == "__main__":
    main()
