# ----------------------------------------------------------------------------
# signatures.py
# Functional signatures of a netlist's nets by parallel random simulation
# ----------------------------------------------------------------------------
# Every net of the top module gets a word of W bits: bit k is its value in
# random pattern k. Sources take the same random words in every netlist
# read, keyed by name: input ports, register outputs (Q as the state, QN as
# its complement, so that two netlists that pick different flop outputs
# still agree), macro outputs. Combinational cells are evaluated from the
# function strings of their Liberty pins. Two nets with equal words agree
# on every pattern; the ECO's sign-off proves the edited netlist equivalent.
import gzip
import random
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class SignatureError(Exception):
    pass


def liberty_functions(paths):
    """Output pin functions of every cell in the Liberty files given"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        parts = re.split(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
        for index in range(1, len(parts), 2):
            cell, body = parts[index], parts[index + 1]
            for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"',
                                     body, re.S):
                functions.setdefault(cell, {})[match.group(1)] = match.group(2)
    if not functions:
        raise SignatureError("no cell functions in the Liberty files")
    return functions


def compile_function(expression):
    """A Liberty function as a Python function of (values, all-ones mask)"""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&*+|^']|[01]|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        if token is None:
            raise SignatureError(f"unparsed function {expression}")
        position[0] += 1
        return token

    def disjunction():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{exclusive()})"
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            left = f"({left}^{conjunction()})"
        return left

    def conjunction():
        left = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("&", "*"):
                take()
            left = f"({left}&{unary()})"
        return left

    def unary():
        token = take()
        if token == "!":
            return f"(M^{unary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise SignatureError(f"unparsed function {expression}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = f"v[{token!r}]"
        else:
            raise SignatureError(f"unparsed function {expression}")
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    body = disjunction()
    if position[0] != len(tokens):
        raise SignatureError(f"unparsed function {expression}")
    return eval("lambda v, M: " + body)  # the body holds only names, masks and operators


class Netlist:
    """The top module of a Yosys JSON netlist with cells' pin directions"""

    def __init__(self, design, top, functions):
        modules = design["modules"]
        self.module = modules[top]
        self.functions = functions
        self.directions = {name: {port: data["direction"] for port, data in module["ports"].items()}
                           for name, module in modules.items() if name != top}
        self.drivers = {}
        for port, data in self.module["ports"].items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                    self.drivers[bit] = ("port", name, None)
        for cell_name, cell in self.module["cells"].items():
            pins = self.directions.get(cell["type"])
            if pins is None:
                raise SignatureError(f"cell {cell_name} of unknown type {cell['type']}")
            for pin, bits in cell["connections"].items():
                if pins[pin] == "output":
                    for bit in bits:
                        self.drivers[bit] = ("cell", cell_name, pin)

    def source(self, bit):
        """(key, inverted) of a source bit, None for a combinational cell's output"""
        kind, name, pin = self.drivers[bit]
        if kind == "port":
            return ("port " + name, False)
        cell_type = self.module["cells"][name]["type"]
        if SEQUENTIAL.match(cell_type):
            if pin in ("Q", "QN"):
                return ("register " + REGISTER_SUFFIX.sub("", name), pin == "QN")
            return (f"cell {name}/{pin}", False)
        if cell_type not in self.functions or pin not in self.functions[cell_type]:
            return (f"macro {name}/{pin}", False)
        return None

    def simulate(self, width, overrides=None, outputs=None):
        """Signature of every driven bit (of the fan-in of outputs, if given)

        overrides maps source keys to the words they take instead of random
        ones."""
        mask = (1 << width) - 1
        values = {"0": 0, "1": mask}
        compiled = {}
        words = {}

        def word(key):
            if overrides and key in overrides:
                return overrides[key]
            if key not in words:
                words[key] = random.Random(key).getrandbits(width)
            return words[key]

        for start in (self.drivers if outputs is None else outputs):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in values:
                    stack.pop()
                    continue
                if bit not in self.drivers:
                    raise SignatureError(f"bit {bit} has no driver")
                source = self.source(bit)
                if source is not None:
                    key, inverted = source
                    values[bit] = word(key) ^ (mask if inverted else 0)
                    stack.pop()
                    continue
                _, cell_name, pin = self.drivers[bit]
                cell = self.module["cells"][cell_name]
                inputs = [(p, bits[0]) for p, bits in cell["connections"].items()
                          if self.directions[cell["type"]][p] == "input"]
                missing = [b for _, b in inputs if b not in values]
                if missing:
                    if len(stack) > 10 * len(self.drivers):
                        raise SignatureError("combinational loop")
                    stack.extend(missing)
                    continue
                key = (cell["type"], pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.functions[cell["type"]][pin])
                values[bit] = compiled[key]({p: values[b] for p, b in inputs}, mask) & mask
                stack.pop()
        return values

    def sources(self, outputs):
        """Source keys in the fan-in of the bits given"""
        found = set()
        seen = set()
        pending = list(outputs)
        while pending:
            bit = pending.pop()
            if bit in seen or bit in ("0", "1"):
                continue
            seen.add(bit)
            if bit not in self.drivers:
                raise SignatureError(f"bit {bit} has no driver")
            source = self.source(bit)
            if source is not None:
                found.add(source[0])
                continue
            _, cell_name, _ = self.drivers[bit]
            cell = self.module["cells"][cell_name]
            for pin, bits in cell["connections"].items():
                if self.directions[cell["type"]][pin] == "input":
                    pending.extend(bits)
        return found
