#!/usr/bin/env python3
"""Find the net of the reciprocal unit's synthesized netlist that is high
exactly when the free sh is not below 0.

Synthesis flattens the select of the sh < 0 branch into the logic of s, so
the net has no name of its own. The cone of s is simulated from random
values at its inputs, and the net must match, on every vector, the test
s >= max(len_max - 11, 0). That test is the branch: outside it s equals
s_free, or n - 32 above s_free, and inside it s = n - 1 lies below s_free.
Sign-off's equivalence check proves the ECO that uses the net.
"""
import glob
import gzip
import os
import random
import re
import sys

VECTORS = 4000
RECIP = r"\u_core.u_recip."
PORTS = r"\u_core.recip_"                      # the unit's input nets


def cell_functions(folder):
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_LVT_TT_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name, body = match.groups()
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4,6}\}', body, re.S):
                function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    expression = function.group(1)
                    for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                        expression = expression.replace(old, new)
                    outputs[pin.group(1)] = compile(expression.strip(), name, "eval")
            # Flops and latches hold state, so the cone stops at them.
            if outputs and not re.match(r"(DFF|SDF|DHL|DLL|ICG)", name):
                functions[name.rsplit("_ASAP7", 1)[0]] = outputs
    if not functions:
        raise SystemExit(f"branch_net: no Liberty functions in {folder}")
    return functions


def read_netlist(path, functions):
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    flops = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        base = master.rsplit("_ASAP7", 1)[0]
        if name.startswith(RECIP):
            flops[name] = pins
        if base in functions:
            for pin, code in functions[base].items():
                if pin in pins:
                    drivers[pins[pin]] = (name, base, pins, code)
    return drivers, flops


def main(argv):
    if len(argv) != 2:
        raise SystemExit("usage: branch_net.py SYNTH.v LIBERTY_FOLDER")
    functions = cell_functions(argv[1])
    drivers, flops = read_netlist(argv[0], functions)

    def pin_net(flop, pin):
        name = f"{RECIP}{flop}_reg"
        if name not in flops or pin not in flops[name]:
            raise SystemExit(f"branch_net: no pin {pin} on {name}")
        return flops[name][pin]

    s_nets = [pin_net(f"s_hold[{bit}]", "D") for bit in range(8)]
    length_nets = [pin_net(f"len_max[{bit}]", "QN") for bit in range(6)]

    # CONE OF s
    # The cone stops at flops and at the unit's input nets.
    order = []
    inputs = set()
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in drivers or net.startswith(PORTS):
            inputs.add(net)
            return
        name, base, pins, _ = drivers[net]
        for pin, value in pins.items():
            if pin not in functions[base]:
                visit(value)
        order.append(net)

    for net in s_nets:
        visit(net)
    missing = [net for net in length_nets if net not in inputs]
    if missing:
        raise SystemExit(f"branch_net: len_max is not an input of the cone of s ({missing})")

    # SIMULATION
    # Half of the vectors take len_max from 20 to 63, where the branch lies.
    generator = random.Random(1)
    values = {net: [generator.random() < 0.5 for _ in range(VECTORS)] for net in sorted(inputs)}
    for vector in range(1, VECTORS, 2):
        length = generator.randint(20, 63)
        for bit, net in enumerate(length_nets):
            values[net][vector] = not (length >> bit) & 1
    for net in order:
        name, base, pins, _ = drivers[net]
        output = next(pin for pin in functions[base] if pins.get(pin) == net)
        code = functions[base][output]
        names = [pin for pin in pins if pin not in functions[base]]
        values[net] = [bool(eval(code, {}, {pin: values[pins[pin]][vector] for pin in names}))
                       for vector in range(VECTORS)]

    outside = []
    for vector in range(VECTORS):
        s = sum(values[s_nets[bit]][vector] << bit for bit in range(7)) - 128 * values[s_nets[7]][vector]
        length = sum((not values[net][vector]) << bit for bit, net in enumerate(length_nets))
        outside.append(s >= max(length - 11, 0))
    inside = sum(not value for value in outside)
    if inside == 0 or inside == VECTORS:
        raise SystemExit(f"branch_net: {inside} of {VECTORS} vectors in the branch")

    found = [net for net in order if values[net] == outside]
    if not found:
        raise SystemExit("branch_net: no net of the cone of s matches the branch")
    print(f"branch_net: {found[0]} ({drivers[found[0]][1]} {drivers[found[0]][0]}) is the free sh "
          f"at 0 or above on {VECTORS} vectors, {inside} of them in the branch", file=sys.stderr)
    print(found[0])


if __name__ == "__main__":
    main(sys.argv[1:])
