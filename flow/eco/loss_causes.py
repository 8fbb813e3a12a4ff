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
#              or lost a pin, or its wire was moved. Where neither happened
#              to the point's net or to its cell's input nets, the extracted
#              parasitics of both databases (--spef CORNER START FINAL) name
#              the one of those nets whose capacitance grew most (setup) or
#              fell most (hold), if by more than --coupling fF, and the
#              neighbour whose coupling to it changed most that way: a new
#              net, a start net that gained or lost a pin, a start net
#              rerouted (same pins, other resistances), or one unchanged.
#              What is left is 'neither' (a changed slew upstream, or below
#              the threshold).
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


def plain_name(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total capacitance (fF), its pins, the sum of its resistances,
    and its coupling capacitance (fF) to each other net."""
    names = {}
    nets = {}
    pin_net = {}
    raw = []
    section = None
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and head[1:].isdigit():
                if len(fields) != 2:
                    fail(f"unparsed name map line {number} of {path}")
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                if len(fields) != 3:
                    fail(f"unparsed line {number} of {path}")
                net = plain_name(names.get(fields[1], fields[1]))
                nets[net] = {"total": float(fields[2]) * 1000.0, "pins": set(), "res": 0.0,
                             "coupling": collections.Counter()}
                section = "net"
                continue
            if net is None:
                section = None if head.startswith("*") and head != "*NAME_MAP" else section
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if section == "*CONN":
                if head not in ("*I", "*P") or len(fields) < 3:
                    fail(f"unparsed connection line {number} of {path}")
                node = fields[1]
                if head == "*I":
                    index, _, pin = node.rpartition(":")
                    node = plain_name(names.get(index, index)) + "/" + pin
                else:
                    node = plain_name(names.get(node, node))
                nets[net]["pins"].add(node)
                pin_net[node] = net
            elif section == "*CAP":
                if len(fields) == 4:
                    raw.append((net, fields[1], fields[2], float(fields[3]) * 1000.0))
                elif len(fields) != 3:
                    fail(f"unparsed capacitance line {number} of {path}")
            elif section == "*RES":
                if len(fields) != 4:
                    fail(f"unparsed resistance line {number} of {path}")
                nets[net]["res"] += float(fields[3])
    if not nets:
        fail(f"no net in {path}")

    def owner(node):
        index, colon, tail = node.rpartition(":")
        if not colon:
            index = node
        name = plain_name(names.get(index, index))
        if name in nets:
            return name
        return pin_net.get(f"{name}/{tail}" if colon else name)

    for net, node_a, node_b, value in raw:
        owners = {owner(node_a), owner(node_b)}
        owners.discard(net)
        if len(owners) != 1 or None in owners:
            fail(f"coupling of {net} between {node_a} and {node_b} in {path} has no other net")
        nets[net]["coupling"][owners.pop()] += value
    return nets


def coupling_cause(nets, spef_start, spef_final, threshold, sign):
    """The net among NETS whose capacitance grew most (sign 1, for setup) or
    fell most (sign -1, for hold), and the neighbour behind it, or None."""
    best = None
    for name in nets:
        key = plain_name(name)
        if key not in spef_start or key not in spef_final:
            fail(f"no parasitics for {name}")
        growth = (spef_final[key]["total"] - spef_start[key]["total"]) * sign
        if best is None or growth > best[1]:
            best = (name, growth)
    name, growth = best
    if growth <= threshold:
        return None
    key = plain_name(name)
    before = spef_start[key]["coupling"]
    after = spef_final[key]["coupling"]
    neighbour = max(set(before) | set(after), key=lambda other: (after[other] - before[other]) * sign)
    gain = after[neighbour] - before[neighbour]
    if neighbour not in spef_start:
        kind = "a new net"
    elif spef_start[neighbour]["pins"] != spef_final[neighbour]["pins"]:
        kind = "a start net that gained or lost a pin"
    elif abs(spef_start[neighbour]["res"] - spef_final[neighbour]["res"]) > 1e-3:
        kind = "a rerouted start net"
    else:
        kind = "an unchanged start net"
    return name, growth, neighbour, gain, kind


def classify(options):
    tcl = tkinter.Tcl()
    start = read_nets(options.start_nets, tcl)
    final = read_nets(options.final_nets, tcl)
    spefs = {}
    for corner, path_start, path_final in options.spef:
        spefs[corner] = (read_spef(path_start), read_spef(path_final))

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
            detail = ""
            if what is None:
                if corner not in spefs:
                    fail(f"no parasitics given for corner {corner}")
                candidates = [net_after[0]] + [entry[0] for entry in inputs_after]
                sign = 1 if side == "max" else -1
                found = coupling_cause(candidates, *spefs[corner], options.coupling, sign)
                if found:
                    net, growth, neighbour, gain, kind = found
                    place = ("at the point's net" if net == net_after[0]
                             else "at the cell's input net")
                    what = f"{'more' if sign > 0 else 'less'} coupling to {kind}"
                    detail = f" {growth * sign:+.2f} fF, {gain:+.2f} fF to {neighbour}"
                else:
                    what, place, net = "neither", "", net_after[0]
            clock = " (clock)" if "clk" in net else ""
            label = f"{what} {place}{clock}".strip()
            causes[(corner, side, label)] += 1
            nets[(corner, side, label, net)] += 1
            rows.append(f"{corner} {side} {float(loss):6.2f} {endpoint} <- {pin} {part} "
                        f"{float(cost):+.2f} ps: {label}: {net}{detail}")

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
    step.add_argument("--spef", nargs=3, action="append", default=[],
                      metavar=("CORNER", "START", "FINAL"))
    step.add_argument("--coupling", type=float, default=0.5)
    step.add_argument("--out", required=True)
    options = parser.parse_args()
    {"endpoints": endpoints, "points": points, "classify": classify}[options.step](options)


if __name__ == "__main__":
    main()
