# ----------------------------------------------------------------------------
# cones.py
# Fan-in cones of changed registers and ports
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signatures  # noqa: E402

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


# Cells of a rectification patch
PATCH_AND = {1: None, 2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R",
             5: "AND5x1_ASAP7_75t_R"}
PATCH_NOR = {1: "INVx1_ASAP7_75t_R", 2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}
PATCH_OR = "OR2x2_ASAP7_75t_R"
PATCH_LIMIT = 8


def rectify_port(name, old, new, width, register_pins):
    """A changed output port as its released logic OR a product of registers

    Where the new port is the released port's value OR a product term of at
    most PATCH_LIMIT register outputs, the patch is that term and one OR
    gate; the released logic stays as it is. Returns None where the change
    has another form. register_pins gives the flop output bit and pin of a
    register in the new netlist."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    port, index = (match.group(1), int(match.group(2))) if match else (name, 0)
    if port not in old.module["ports"]:
        return None
    old_bit = old.module["ports"][port]["bits"][index]
    new_bit = new.module["ports"][port]["bits"][index]
    mask = (1 << width) - 1

    def difference(overrides):
        return (old.simulate(width, overrides, [old_bit])[old_bit],
                new.simulate(width, overrides, [new_bit])[new_bit])

    released, changed = difference({})
    if released & ~changed & mask:
        return None
    keys = sorted(old.sources([old_bit]) | new.sources([new_bit]))
    support = []
    for key in keys:
        low = difference({key: 0})
        high = difference({key: mask})
        if low[0] ^ low[1] != high[0] ^ high[1]:
            support.append(key)
    if not support or len(support) > PATCH_LIMIT \
            or any(not key.startswith("register ") for key in support):
        return None
    # Every combination of the support, each repeated with other random
    # sources: the difference must be one product term of the support
    combinations = 1 << len(support)
    repeats = max(1, width // combinations)
    size = combinations * repeats
    full = (1 << size) - 1
    words = {}
    for position, key in enumerate(support):
        word = 0
        for pattern in range(size):
            if (pattern % combinations) >> position & 1:
                word |= 1 << pattern
        words[key] = word
    old_value = old.simulate(size, words, [old_bit])[old_bit]
    new_value = new.simulate(size, words, [new_bit])[new_bit]
    # The product is the smallest one that covers every pattern where the
    # port rises; it must add no one that the new logic lacks
    term = new_value & ~old_value & full
    if not term:
        return None
    literals = []
    for key in support:
        if term & words[key] == term:
            literals.append((key, True))
        elif term & ~words[key] & full == term:
            literals.append((key, False))
    product = full
    for key, positive in literals:
        product &= words[key] if positive else ~words[key] & full
    if (old_value | product) != new_value:
        return None

    # Literals as flop output nets: a QN pin carries the complement
    direct = []
    inverted = []
    for key, positive in literals:
        register = key[len("register "):]
        if register not in register_pins:
            return None
        bit, pin = register_pins[register]
        (inverted if positive == (pin == "QN") else direct).append(bit)
    # The patch's nets take numbers above every bit of the netlist
    cells = {}
    counter = [0]

    def new_bit_number():
        counter[0] += 1
        return 900000000 + counter[0]

    def add_cell(cell_type, inputs):
        output = new_bit_number()
        pins = dict(zip("ABCDE", inputs))
        pins["Y"] = output
        cells[f"_rectify_{len(cells) + 1}_"] = {"type": cell_type, "pins": pins, "outputs": ["Y"]}
        return output

    factors = list(direct)
    for start in range(0, len(inverted), 3):
        group = inverted[start:start + 3]
        factors.append(add_cell(PATCH_NOR[len(group)], group))
    while len(factors) > 1:
        group, factors = factors[:5], factors[5:]
        factors.append(add_cell(PATCH_AND[len(group)], group) if len(group) > 1 else group[0])
    old_net = new_bit_number()
    output = add_cell(PATCH_OR, [old_net, factors[0]])
    if any(isinstance(bit, int) and bit > 900000000 for bit in new.drivers):
        raise signatures.SignatureError("the netlist's bit numbers reach the patch's")
    return {"cells": cells, "output": output, "released_net": old_net, "literals": literals}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--released")
    parser.add_argument("--libs", help="file that lists the cells' Liberty files, one a line")
    parser.add_argument("--width", type=int, default=8192, help="random patterns for the signatures")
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

    # Nets that the released netlist computes already. A net of the new
    # netlist whose signature equals that of a combinational gate's output in
    # the released netlist is taken from that gate, which the database holds
    # under the same name, and the cone stops there. Buffers are skipped, as
    # repair may have removed or replaced them.
    reused = {}
    rectified = {}
    if options.released and options.libs:
        with open(options.libs) as file:
            lib_paths = [line.strip() for line in file if line.strip()]
        try:
            functions = signatures.liberty_functions(lib_paths)
            with open(options.released) as file:
                released_design = json.load(file)
            old = signatures.Netlist(released_design, "rast_top", functions)
            new = signatures.Netlist(design, "rast_top", functions)
            old_values = old.simulate(options.width)
            new_values = new.simulate(options.width)
        except signatures.SignatureError as error:
            fail(str(error))
        full = (1 << options.width) - 1
        gates = {}
        for bit, (kind, name, pin) in sorted(old.drivers.items(), key=lambda item: (item[1][1], item[1][2] or "")):
            if kind != "cell" or old.source(bit) is not None:
                continue
            if old.module["cells"][name]["type"].startswith("BUFx"):
                continue
            value = old_values[bit]
            if value in (0, full):
                continue
            gates.setdefault(value, (name, pin, old.module["cells"][name]["type"]))
        for bit, value in new_values.items():
            if isinstance(bit, int) and bit in drivers and drivers[bit][0] == "cell" \
                    and new.source(bit) is None and value in gates:
                reused[bit] = gates[value]

        # A changed port whose new value is its released value OR a product
        # of registers keeps its released logic, and the product is added
        old_registers = {}
        for cell_name, cell in old.module["cells"].items():
            if SEQUENTIAL.match(cell["type"]):
                old_registers[register_name(cell_name)] = set(cell["connections"])
        register_pins = {}
        for cell_name, cell in top["cells"].items():
            if not SEQUENTIAL.match(cell["type"]):
                continue
            base = register_name(cell_name)
            pin = "QN" if "QN" in cell["connections"] else "Q" if "Q" in cell["connections"] else None
            if pin is None:
                continue
            if base in old_registers and pin not in old_registers[base]:
                continue
            register_pins[base] = (cell["connections"][pin][0], pin)
        for target in targets:
            if target["kind"] != "port":
                continue
            try:
                patch = rectify_port(target["name"], old, new, options.width, register_pins)
            except signatures.SignatureError as error:
                fail(str(error))
            if patch is None:
                print(f"port {target['name']}: its cone is copied")
                continue
            rectified[target["name"]] = patch
            starts.remove(target["pins"]["A"])
            target["pins"] = {"A": patch["output"]}
            target["rectified"] = [f"{key} {'1' if positive else '0'}" for key, positive in patch["literals"]]
            print(f"port {target['name']}: released logic OR a product of {len(patch['literals'])} "
                  f"registers, {len(patch['cells'])} cells")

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
        if bit in reused and bit not in starts:
            boundary[str(bit)] = {"kind": "cell", "name": reused[bit][0], "pin": reused[bit][1],
                                  "type": reused[bit][2]}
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

    for name, patch in rectified.items():
        for cell_name, cell in patch["cells"].items():
            cone_cells[cell_name] = cell
        boundary[str(patch["released_net"])] = {"kind": "port_driver", "name": name}
        for key, _ in patch["literals"]:
            register = key[len("register "):]
            bit, pin = register_pins[register]
            boundary[str(bit)] = {"kind": "register", "name": register, "pin": pin}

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
