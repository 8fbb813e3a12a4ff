# ----------------------------------------------------------------------------
# cones.py
# Fan-in cones of changed registers and ports
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


def register_name(cell_name):
    return REGISTER_SUFFIX.sub("", cell_name)


def read_targets(path):
    targets = []
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) not in (2, 3) or fields[0] not in ("register", "port") \
                    or (fields[0] == "port" and len(fields) == 3):
                fail(f"unparsed line in {path}: {line}")
            targets.append((fields[0], fields[1], fields[2] if len(fields) == 3 else ""))
    if not targets:
        fail(f"no target in {path}")
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--released")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as file:
        design = json.load(file)
    modules = design["modules"]
    top = modules["rast_top"]

    # Pin directions of every library cell and macro
    directions = {}
    for name, module in modules.items():
        if name == "rast_top":
            continue
        directions[name] = {port: data["direction"] for port, data in module["ports"].items()}

    # Drivers and names of every bit
    drivers = {}
    for port, data in top["ports"].items():
        for index, bit in enumerate(data["bits"]):
            if data["direction"] == "input":
                name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                drivers[bit] = ("port", name, None)
    for cell_name, cell in top["cells"].items():
        pins = directions.get(cell["type"])
        if pins is None:
            fail(f"cell {cell_name} of unknown type {cell['type']}")
        for pin, bits in cell["connections"].items():
            if pins[pin] == "output":
                for bit in bits:
                    if bit in drivers:
                        fail(f"bit {bit} has two drivers")
                    drivers[bit] = ("cell", cell_name, pin)

    registers = {}
    for cell_name, cell in top["cells"].items():
        if SEQUENTIAL.match(cell["type"]):
            registers.setdefault(register_name(cell_name), []).append(cell_name)

    # Start points
    targets = []
    starts = []
    for kind, name, reference in read_targets(options.targets):
        if kind == "register":
            cells = registers.get(name, [])
            if len(cells) != 1:
                fail(f"register {name} matches {len(cells)} flops")
            cell = top["cells"][cells[0]]
            clock_bit = cell["connections"]["CLK"][0]
            clock = drivers.get(clock_bit)
            if clock is None or clock[0] != "port":
                fail(f"register {name} is not clocked from a port")
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if pin != "CLK"}
            targets.append({"kind": "register", "name": name, "cell": cells[0],
                            "type": cell["type"], "clock": clock[1], "pins": pins,
                            "reference": reference})
            starts.append(cell["connections"]["D"][0])
        else:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            port, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            data = top["ports"].get(port)
            if data is None or data["direction"] != "output":
                fail(f"no output port {name}")
            bit = data["bits"][index]
            targets.append({"kind": "port", "name": name, "pins": {"A": bit}})
            starts.append(bit)

    # Buffers that synthesis put in for load are left out of the copy, and
    # repair buffers the copied nets as they are placed
    def source(bit):
        while True:
            driver = drivers.get(bit)
            if driver is None or driver[0] != "cell":
                return bit
            cell = top["cells"][driver[1]]
            if not cell["type"].startswith("BUFx"):
                return bit
            bit = cell["connections"]["A"][0]

    for target in targets:
        target["pins"] = {pin: source(bit) for pin, bit in target["pins"].items()}
    starts = [source(bit) for bit in starts]

    # The data input of an unchanged register is a signal that the database
    # has already, at that register's D pin
    target_cells = {target["cell"] for target in targets if target["kind"] == "register"}
    register_inputs = {}
    for cell_name, cell in top["cells"].items():
        if SEQUENTIAL.match(cell["type"]) and cell_name not in target_cells and "D" in cell["connections"]:
            register_inputs.setdefault(source(cell["connections"]["D"][0]), register_name(cell_name))

    # Backward walk through combinational cells
    cone_cells = {}
    boundary = {}
    pending = list(starts)
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            boundary[str(bit)] = {"kind": "const", "value": int(bit)}
            continue
        if bit in register_inputs and bit not in starts:
            boundary[str(bit)] = {"kind": "register", "name": register_inputs[bit], "pin": "D"}
            continue
        driver = drivers.get(bit)
        if driver is None:
            fail(f"bit {bit} has no driver")
        kind, name, pin = driver
        if kind == "port":
            boundary[str(bit)] = {"kind": "port", "name": name}
            continue
        cell = top["cells"][name]
        if SEQUENTIAL.match(cell["type"]):
            boundary[str(bit)] = {"kind": "register", "name": register_name(name), "pin": pin}
            continue
        if cell["type"] not in modules or not cell["type"].endswith(("_L", "_R", "_SL")):
            boundary[str(bit)] = {"kind": "macro", "name": name, "pin": pin}
            continue
        if name not in cone_cells:
            cone_cells[name] = {"type": cell["type"],
                                "pins": {p: source(b[0]) for p, b in cell["connections"].items()},
                                "outputs": [p for p in cell["connections"]
                                            if directions[cell["type"]][p] == "output"]}
            for p, bits in cell["connections"].items():
                if directions[cell["type"]][p] == "input":
                    pending.extend(source(bit) for bit in bits)

    # Names of the cone's nets in the new netlist, for the record
    names = {}
    for net_name, data in top["netnames"].items():
        for bit in data["bits"]:
            if isinstance(bit, int) and bit in seen:
                names.setdefault(str(bit), net_name)

    cell_count = sum(1 for c in top["cells"].values() if c["type"] in directions)
    released_count = None
    if options.released:
        with open(options.released) as file:
            released = json.load(file)["modules"]["rast_top"]["cells"]
        released_count = len(released)

    result = {"targets": targets, "cells": cone_cells, "boundary": boundary,
              "net_names": names, "netlist_cells": cell_count,
              "released_cells": released_count}
    with open(options.out, "w") as file:
        json.dump(result, file, indent=1, sort_keys=True)

    kinds = {}
    for entry in boundary.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"targets: {len(targets)}")
    print(f"cone cells: {len(cone_cells)}")
    print("boundary nets: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    print(f"netlist cells: {cell_count}")
    if released_count is not None:
        print(f"released netlist cells: {released_count} (difference {cell_count - released_count:+d})")


if __name__ == "__main__":
    main()
