"""Bit-parallel simulation of a flat gate-level netlist of the kit's cells.

Every flop, latch, clock gate and macro output, and every net that no cell
drives, is a free variable. Each gets random words with a bias that changes
from block to block, so that wide AND and OR terms (acc == 0, a state
decode) are both seen set and clear. The value of a net is one integer,
bit v for vector v.
"""
import glob
import gzip
import os
import random
import re

VECTORS = 4096
BLOCK = 512
MASK = (1 << VECTORS) - 1

# Probability of a 1 for each block, as (AND depth, inverted): 2^-depth or
# 1 - 2^-depth.
BIASES = [(1, False), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True), (1, False)]

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")


def cell_functions(folder):
    """Output functions of the combinational cells, keyed by the name
    without its flavour, as compiled Python expressions over the pins."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_LVT_TT_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name, body = match.groups()
            if SEQUENTIAL.match(name):
                continue
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4,6}\}', body, re.S):
                function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    outputs[pin.group(1)] = compile(python_expression(function.group(1)), name, "eval")
            if outputs:
                functions[name.rsplit("_ASAP7", 1)[0]] = outputs
    if not functions:
        raise SystemExit(f"netlist_sim: no Liberty functions in {folder}")
    return functions


def python_expression(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty also writes AND as a space between two operands.
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text.strip())
    if text in ("0", "1"):
        text = {"0": "0", "1": "MASK"}[text]
    return f"({text}) & MASK"


def read_netlist(path):
    """Cells as (master, name, {pin: net}). Escaped names lose their
    backslash and the space that ends them."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";"):]
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = clean(net)
        cells.append((master, clean(name), connections))
    if not cells:
        raise SystemExit(f"netlist_sim: no cells in {path}")
    return cells


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def biased_word(rng):
    word = 0
    for block, (depth, inverted) in enumerate(BIASES):
        value = (1 << BLOCK) - 1
        for _ in range(depth):
            value &= rng.getrandbits(BLOCK)
        if inverted:
            value ^= (1 << BLOCK) - 1
        word |= value << (block * BLOCK)
    return word


class Simulation:
    def __init__(self, cells, functions, seed=1):
        self.cells = cells
        self.functions = functions
        self.values = {}
        rng = random.Random(seed)
        drivers = {}
        combinational = []
        self.by_name = {}
        for index, (master, name, pins) in enumerate(cells):
            self.by_name[name] = index
            outputs = functions.get(master.rsplit("_ASAP7", 1)[0])
            if outputs is None:
                continue
            for pin in outputs:
                if pin in pins:
                    drivers[pins[pin]] = index
            combinational.append(index)
        self.drivers = drivers

        # Every other net is free: flop, latch, clock gate and macro outputs,
        # and ports.
        nets = set()
        for master, name, pins in cells:
            nets.update(pins.values())
        for net in sorted(nets):
            if net not in drivers:
                self.values[net] = biased_word(rng)
        self.order = self.topological(combinational)
        for index in self.order:
            self.evaluate(index)

    def topological(self, combinational):
        waiting = {}
        users = {}
        ready = []
        for index in combinational:
            master, name, pins = self.cells[index]
            outputs = self.functions[master.rsplit("_ASAP7", 1)[0]]
            count = 0
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                driver = self.drivers.get(net)
                if driver is not None:
                    count += 1
                    users.setdefault(driver, []).append(index)
            waiting[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            raise SystemExit(f"netlist_sim: {len(combinational) - len(order)} cells on a combinational loop")
        return order

    def evaluate(self, index):
        master, name, pins = self.cells[index]
        outputs = self.functions[master.rsplit("_ASAP7", 1)[0]]
        scope = {"MASK": MASK}
        for pin, net in pins.items():
            if pin not in outputs:
                scope[pin] = self.values[net]
        for pin, code in outputs.items():
            if pin in pins:
                self.values[pins[pin]] = eval(code, {}, scope)

    def flop(self, name):
        """Stored value of a flop that gives QN alone."""
        index = self.by_name.get(name)
        if index is None or "QN" not in self.cells[index][2]:
            raise SystemExit(f"netlist_sim: no flop {name} with QN")
        return self.values[self.cells[index][2]["QN"]] ^ MASK

    def net(self, name):
        if name not in self.values:
            raise SystemExit(f"netlist_sim: no net {name}")
        return self.values[name]


def bits(word, vector):
    return (word >> vector) & 1


def field(words, vector):
    """Unsigned value of the bits words[0] (LSB) upwards in one vector."""
    value = 0
    for position, word in enumerate(words):
        value |= bits(word, vector) << position
    return value


def pack(values):
    """One word from a bit for each vector."""
    word = 0
    for vector, value in enumerate(values):
        word |= (value & 1) << vector
    return word
