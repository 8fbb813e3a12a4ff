#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# units.py
# Cells of the top by unit, from the netlist that flow/synth/units.tcl writes
# ----------------------------------------------------------------------------
# Every module of the hierarchical netlist is taken to the unit whose
# instance path it lies under; a module that no unit claims, or a netlist
# without cells, is an error. Cells of the top module itself are the reset
# stages and the glue. Usage: units.py NETLIST
import collections
import re
import sys

ORDER = ['link input', 'setup', 'edge constant', 'view box', 'triangle buffer', 'dispatch',
         'stamp queues', 'stream output', 'config slave', 'commit', 'resets and synchronizers',
         'glue']
# The innermost unit first: edge constants and view boxes lie inside setup
KEYS = [('u_edge_constant', 'edge constant'), ('u_view_box', 'view box'),
        ('u_stamp_queue', 'stamp queues'), ('u_stream_output', 'stream output'),
        ('u_setup', 'setup'), ('u_dispatch', 'dispatch'), ('u_triangle_buffer', 'triangle buffer'),
        ('u_link_input', 'link input'), ('u_config_slave', 'config slave'), ('u_commit', 'commit')]
BLOCKS = ('rast_clock_gate', 'rast_sram_64x64', 'rast_sram_128x64')


def main(path):
    text = open(path).read()
    cells = collections.Counter()
    flops = collections.Counter()
    instances = collections.defaultdict(set)
    modules = re.split(r'\nmodule ', text)[1:]
    if not modules:
        sys.exit(f'units: no module in {path}')
    for body in modules:
        name = body.split('(', 1)[0].strip().lstrip('\\')
        found = re.findall(r'^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\(', body, re.M)
        if name == 'rast_top':
            for cell, inst in found:
                reset = re.match(r'\\(reset_stage_n|core_reset_n)\$', inst)
                unit = 'resets and synchronizers' if reset else 'glue'
                cells[unit] += 1
                flops[unit] += bool(re.match(r'(DFF|SDF)', cell))
            continue
        if '$' not in name:
            sys.exit(f'units: module {name} has no instance path')
        module, instance_path = name.split('$', 1)
        if module in ('rast_reset_sync', 'rast_sync'):
            unit = 'resets and synchronizers'
        else:
            unit = next((label for key, label in KEYS if '.' + key in instance_path), None)
            if unit is None:
                sys.exit(f'units: no unit claims module {name}')
        if module not in BLOCKS:
            instances[unit].add(instance_path)
        cells[unit] += len(found)
        flops[unit] += sum(1 for cell, inst in found if re.match(r'(DFF|SDF)', cell))
    total = sum(cells.values())
    if total == 0:
        sys.exit(f'units: no standard cell in {path}')
    # A flat netlist puts every cell into the top module
    empty = [unit for unit in ORDER[:-2] if cells[unit] == 0]
    if empty:
        sys.exit(f'units: no cells in {", ".join(empty)}: {path} has no unit hierarchy')
    print(f"{'unit':26s} {'instances':>9s} {'cells':>7s} {'flip-flops':>10s}")
    for unit in ORDER:
        print(f"{unit:26s} {len(instances[unit]):9d} {cells[unit]:7d} {flops[unit]:10d}")
    print(f"{'total':26s} {'':9s} {total:7d} {sum(flops.values()):10d}")


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: units.py NETLIST')
    main(sys.argv[1])
