# ----------------------------------------------------------------------------
# test_cones.py
# Signatures and the rectification patch of the ECO's cone extraction
# ----------------------------------------------------------------------------
# Small netlists in the form that Yosys writes, built here. Run with
# python3 -m unittest discover -s tests/eco
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "eco"))
import cones  # noqa: E402
import signatures  # noqa: E402

FUNCTIONS = {
    "AND2x2_ASAP7_75t_R": {"Y": "(A * B)"},
    "OR2x2_ASAP7_75t_R": {"Y": "(A) + (B)"},
    "XOR2xp5_ASAP7_75t_R": {"Y": "(A * !B) + (!A * B)"},
    "INVx1_ASAP7_75t_R": {"Y": "!A"},
    "AOI21xp5_ASAP7_75t_R": {"Y": "(!A1 * !B) + (!A2 * !B)"},
}
CELL_PORTS = {
    "AND2x2_ASAP7_75t_R": ["A", "B"],
    "OR2x2_ASAP7_75t_R": ["A", "B"],
    "XOR2xp5_ASAP7_75t_R": ["A", "B"],
    "INVx1_ASAP7_75t_R": ["A"],
    "AOI21xp5_ASAP7_75t_R": ["A1", "A2", "B"],
}


def netlist(registers, gates, output):
    """rast_top with flops a, b, c, d (QN outputs, bits 10 to 13), the gates
    given as (type, inputs, output bit), and output port y on bit output"""
    modules = {name: {"ports": {**{pin: {"direction": "input"} for pin in pins},
                                "Y": {"direction": "output"}}}
               for name, pins in CELL_PORTS.items()}
    modules["DFFHQNx1_ASAP7_75t_R"] = {"ports": {"D": {"direction": "input"},
                                                  "CLK": {"direction": "input"},
                                                  "QN": {"direction": "output"}}}
    cells = {}
    for index, name in enumerate(registers):
        cells[f"{name}$_DFF_P_"] = {"type": "DFFHQNx1_ASAP7_75t_R",
                                    "connections": {"D": [20 + index], "CLK": [2], "QN": [10 + index]}}
    for index, (cell_type, inputs, out) in enumerate(gates):
        pins = dict(zip(CELL_PORTS[cell_type], [[bit] for bit in inputs]))
        pins["Y"] = [out]
        cells[f"_{100 + index}_"] = {"type": cell_type, "connections": pins}
    modules["rast_top"] = {
        "ports": {"clk": {"direction": "input", "bits": [2]},
                  "d_in": {"direction": "input", "bits": [20, 21, 22, 23]},
                  "y": {"direction": "output", "bits": [output]}},
        "cells": cells, "netnames": {}}
    return signatures.Netlist({"modules": modules}, "rast_top", FUNCTIONS)


def pins_of(design):
    result = {}
    for name, cell in design.module["cells"].items():
        if cell["type"].startswith("DFF"):
            result[cells_base(name)] = (cell["connections"]["QN"][0], "QN")
    return result


def cells_base(name):
    return cones.register_name(name)


class Functions(unittest.TestCase):
    def test_truth_tables(self):
        mask = 0b1111
        a, b = 0b1100, 0b1010
        cases = {
            "(A * B)": a & b,
            "(A) + (B)": a | b,
            "(A * !B) + (!A * B)": a ^ b,
            "!(A B)": ~(a & b) & mask,
            "A'": ~a & mask,
            "(A ^ B)": a ^ b,
            "(A | !B)": (a | ~b) & mask,
        }
        for expression, expected in cases.items():
            function = signatures.compile_function(expression)
            self.assertEqual(function({"A": a, "B": b}, mask) & mask, expected, expression)

    def test_unparsed(self):
        for expression in ("(A * B", "A * ) B", "A # B"):
            with self.assertRaises(signatures.SignatureError):
                signatures.compile_function(expression)


class Rectify(unittest.TestCase):
    # Registers a, b, c, d have QN on bits 10, 11, 12, 13; the value that a
    # register holds is the complement of its QN.
    def released(self):
        # y = a & b, from QN: NOR-like through inverters
        return netlist("abcd", [("INVx1_ASAP7_75t_R", [10], 30), ("INVx1_ASAP7_75t_R", [11], 31),
                                ("AND2x2_ASAP7_75t_R", [30, 31], 32)], 32)

    def test_or_product(self):
        # y = (a & b) | (c & !d): the released logic OR a product of two registers
        new = netlist("abcd", [("INVx1_ASAP7_75t_R", [10], 30), ("INVx1_ASAP7_75t_R", [11], 31),
                               ("AND2x2_ASAP7_75t_R", [30, 31], 32), ("INVx1_ASAP7_75t_R", [12], 33),
                               ("AND2x2_ASAP7_75t_R", [33, 13], 34), ("OR2x2_ASAP7_75t_R", [32, 34], 35)], 35)
        patch = cones.rectify_port("y", self.released(), new, 1024, pins_of(new))
        self.assertIsNotNone(patch)
        self.assertEqual(sorted(patch["literals"]), [("register c", True), ("register d", False)])
        types = sorted(cell["type"] for cell in patch["cells"].values())
        self.assertEqual(types, ["AND2x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"])

    def test_not_a_cover(self):
        # y = (a & b) ^ c loses ones of the released logic: no OR patch
        new = netlist("abcd", [("INVx1_ASAP7_75t_R", [10], 30), ("INVx1_ASAP7_75t_R", [11], 31),
                               ("AND2x2_ASAP7_75t_R", [30, 31], 32), ("INVx1_ASAP7_75t_R", [12], 33),
                               ("XOR2xp5_ASAP7_75t_R", [32, 33], 35)], 35)
        self.assertIsNone(cones.rectify_port("y", self.released(), new, 1024, pins_of(new)))

    def test_not_a_product(self):
        # y = (a & b) | c | d: the difference is a sum of two products
        new = netlist("abcd", [("INVx1_ASAP7_75t_R", [10], 30), ("INVx1_ASAP7_75t_R", [11], 31),
                               ("AND2x2_ASAP7_75t_R", [30, 31], 32), ("INVx1_ASAP7_75t_R", [12], 33),
                               ("INVx1_ASAP7_75t_R", [13], 34), ("OR2x2_ASAP7_75t_R", [33, 34], 36),
                               ("OR2x2_ASAP7_75t_R", [32, 36], 35)], 35)
        self.assertIsNone(cones.rectify_port("y", self.released(), new, 1024, pins_of(new)))

    def test_patch_computes_new(self):
        # The patch cells, evaluated on every register value, give the new port
        new = netlist("abcd", [("INVx1_ASAP7_75t_R", [10], 30), ("INVx1_ASAP7_75t_R", [11], 31),
                               ("AND2x2_ASAP7_75t_R", [30, 31], 32), ("INVx1_ASAP7_75t_R", [12], 33),
                               ("AND2x2_ASAP7_75t_R", [33, 13], 34), ("OR2x2_ASAP7_75t_R", [32, 34], 35)], 35)
        released = self.released()
        patch = cones.rectify_port("y", released, new, 1024, pins_of(new))
        functions = {"NOR2x1_ASAP7_75t_R": "(!A * !B)", "NOR3x1_ASAP7_75t_R": "(!A * !B * !C)",
                     "INVx1_ASAP7_75t_R": "!A", "AND2x2_ASAP7_75t_R": "(A * B)",
                     "AND3x1_ASAP7_75t_R": "(A * B * C)", "OR2x2_ASAP7_75t_R": "(A) + (B)"}
        for state in range(16):
            held = {name: (state >> index) & 1 for index, name in enumerate("abcd")}
            values = {10 + index: 1 - held[name] for index, name in enumerate("abcd")}
            values[patch["released_net"]] = held["a"] & held["b"]
            pending = dict(patch["cells"])
            while pending:
                for name, cell in list(pending.items()):
                    inputs = {p: b for p, b in cell["pins"].items() if p not in cell["outputs"]}
                    if all(b in values for b in inputs.values()):
                        function = signatures.compile_function(functions[cell["type"]])
                        values[cell["pins"]["Y"]] = function({p: values[b] for p, b in inputs.items()}, 1) & 1
                        del pending[name]
            expected = (held["a"] & held["b"]) | (held["c"] & (1 - held["d"]))
            self.assertEqual(values[patch["output"]], expected, f"state {state:04b}")


if __name__ == "__main__":
    unittest.main()
