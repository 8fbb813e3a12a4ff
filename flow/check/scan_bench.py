#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bench.py
# Chain probes and cell stubs for the shift simulation
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

TILES = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# Files that the build compiles keep their time stamp while unchanged
def write_if_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return "\\" + name + " "


# ============================================================================
# Netlists
# ============================================================================
def read_netlist(path):
    """Instances of each module as {module: {instance: master}}, the masters
    instantiated without any connection, and the netlist with every instance
    that shares its name with a wire renamed, because Verilator refuses such
    a pair."""
    modules = {}
    unconnected = set()
    wires = set()
    with open(path) as netlist:
        lines = netlist.readlines()
    for line in lines:
        match = re.match(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\S+?)\s*;", line)
        if match:
            wires.add(plain(match.group(1)).strip())
    current = None
    renamed = 0
    text = []
    for line in lines:
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1), {})
        else:
            match = INSTANCE.match(line)
            if match and current is not None and match.group(1) not in ("input", "output", "wire", "assign"):
                master, name = match.groups()
                current[plain(name).strip()] = master
                if re.search(r"\(\s*\)\s*;", line):
                    unconnected.add(master)
                if plain(name).strip() in wires and not master.startswith("SDFH"):
                    line = line.replace(name, escaped(plain(name).strip() + "_cell"), 1)
                    renamed += 1
        text.append(line)
    return modules, unconnected, renamed, "".join(text)


def chain_number(name, names):
    """Chain 8 from 8 or chain8, and chain 0 from the single chain of a
    level whatever its name (the tile's is core)."""
    match = re.fullmatch(r"[A-Za-z_]*(\d+)", name)
    if match:
        return int(match.group(1))
    if len(names) == 1:
        return 0
    return None


def read_chains(path):
    """Chain order as {chain: [instance, ...]} from lines of chain name,
    index and instance."""
    rows = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.replace(",", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[1].isdigit():
                fail(f"{path}:{number}: expected chain, index and instance, found '{line.strip()}'")
            rows.append((number, fields[0], int(fields[1]), plain(fields[2])))
    if not rows:
        fail(f"{path} lists no chain")
    names = {row[1] for row in rows}
    chains = {}
    for number, name, index, instance in rows:
        chain = chain_number(name, names)
        if chain is None:
            fail(f"{path}:{number}: no chain number in '{name}'")
        chains.setdefault(chain, {})
        if index in chains[chain]:
            fail(f"{path}:{number}: index {index} of chain {name} given twice")
        chains[chain][index] = instance
    ordered = {}
    for chain, entries in chains.items():
        if sorted(entries) != list(range(len(entries))):
            fail(f"{path}: chain {chain} has gaps in its indices")
        ordered[chain] = [entries[index] for index in range(len(entries))]
    return ordered


def check_flops(chains, instances, where):
    seen = set()
    for chain, flops in chains.items():
        for flop in flops:
            master = instances.get(flop)
            if master is None:
                fail(f"chain {chain}: {flop} is not an instance of {where}")
            if not master.startswith("SDFH"):
                fail(f"chain {chain}: {flop} is a {master}, not a scan flop")
            if flop in seen:
                fail(f"chain {chain}: {flop} is listed twice")
            seen.add(flop)


# ============================================================================
# Bench include
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("rast_tile", "rast_top"), required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.model + [arguments.chains]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    unconnected = set()
    renamed = 0
    for path in arguments.netlist:
        found, stubs, count, text = read_netlist(path)
        if not found:
            fail(f"no module in {path}")
        write_if_changed(out / f"{next(iter(found))}.v", text)
        modules.update(found)
        unconnected |= stubs
        renamed += count
    if arguments.level not in modules:
        fail(f"no module {arguments.level} in {' '.join(arguments.netlist)}")

    # Every scan flop of the design, tile copies included, as a probe path
    probes = [escaped(name) for name, master in sorted(modules[arguments.level].items())
              if master.startswith("SDFH")]
    if arguments.level == "rast_top":
        if "rast_tile" not in modules:
            fail("no module rast_tile among the netlists")
        tiles = sorted(name for name, master in modules["rast_top"].items() if master == "rast_tile")
        if len(tiles) != TILES:
            fail(f"{len(tiles)} instances of rast_tile in rast_top, {TILES} expected")
        tile_flops = [name for name, master in sorted(modules["rast_tile"].items()) if master.startswith("SDFH")]
        probes += [escaped(tile) + "." + escaped(flop) for tile in tiles for flop in tile_flops]
    if not probes:
        fail(f"no scan flop in {arguments.level}")

    # Chain order, with a tile instance in a top chain standing for the
    # tile's own chain, and a tile chain that the top report leaves out
    # taken as the tile alone
    chains = read_chains(arguments.chains)
    if arguments.level == "rast_tile":
        if sorted(chains) != [0]:
            fail(f"the tile has one chain, the report gives {sorted(chains)}")
        check_flops(chains, modules["rast_tile"], "rast_tile")
        order = {0: [escaped(flop) for flop in chains[0]]}
        count = 1
    else:
        if arguments.tile_chains is None or not Path(arguments.tile_chains).is_file():
            fail(f"missing tile chain report {arguments.tile_chains}")
        tile_chains = read_chains(arguments.tile_chains)
        if sorted(tile_chains) != [0]:
            fail(f"the tile has one chain, its report gives {sorted(tile_chains)}")
        check_flops(tile_chains, modules["rast_tile"], "rast_tile")
        own = {chain: [flop for flop in flops if flop not in tiles] for chain, flops in chains.items()}
        check_flops(own, modules["rast_top"], "rast_top")
        if any(chain > TILES + 1 for chain in chains):
            fail(f"the top report names chains {sorted(chains)}, 0 to {TILES + 1} expected")
        order = {}
        for chain in range(TILES + 2):
            flops = chains.get(chain, [f"g_tile[{chain}].u_tile"] if chain < TILES else [])
            if not flops:
                fail(f"the top report has no chain {chain}")
            order[chain] = []
            for flop in flops:
                if flop in tiles:
                    order[chain] += [escaped(flop) + "." + escaped(inner) for inner in tile_chains[0]]
                else:
                    order[chain].append(escaped(flop))
        count = TILES + 2

    # Masters without a model
    defined = set()
    for path in arguments.netlist + arguments.model:
        with open(path) as source:
            defined |= {match.group(1) for match in map(MODULE.match, source) if match}
    used = {master for instances in modules.values() for master in instances.values()}
    missing = sorted(used - defined)
    stubs = [master for master in missing if master in unconnected]
    without = [master for master in missing if master not in unconnected]
    if without:
        fail(f"no simulation model for {', '.join(without)}")

    # Probes are compiled in, and the chain map is read at run time, so a
    # new chain report needs no new build
    position = {}
    for chain, flops in order.items():
        for index, flop in enumerate(flops):
            position[flop] = (chain, index)
    outside = [path.replace("\\", "").replace(" ", "") for path in probes if path not in position]
    if outside:
        fail(f"{len(outside)} scan flops in no chain, first {' '.join(outside[:3])}")
    probe_text = f"localparam int CHAINS = {count};\nlocalparam int FLOPS = {len(probes)};\n\n"
    probe_text += "logic [FLOPS-1:0] probe;\n\n"
    probe_text += "".join(f"assign probe[{number}] = dut.{path}.QN;\n" for number, path in enumerate(probes))
    write_if_changed(out / "scan_probes.svh", probe_text)
    with open(out / "scan_map.hex", "w") as chain_map:
        for path in probes:
            chain, index = position.get(path, (0xFF, 0))
            chain_map.write(f"{chain:02x}{index:06x}\n")
    with open(out / "scan_names.txt", "w") as names:
        for number, path in enumerate(probes):
            names.write(f"{number} {path.replace(chr(92), '').replace(' ', '')}\n")
    stub_text = "".join(f"module {master} ();\nendmodule\n\n" for master in stubs)
    write_if_changed(out / "stubs.v", stub_text)

    lengths = [len(order[chain]) for chain in sorted(order)]
    print(f"chains {count}, lengths {' '.join(map(str, lengths))}, scan flops {len(probes)}, "
          f"stub cells {' '.join(stubs) or 'none'}, cells renamed apart from their wires {renamed}")


if __name__ == "__main__":
    main()
