#!/usr/bin/env python3
"""Reset capture check

Each reset pin sets its domain's reset register at once, between clock edges,
and the port registers that this register clears drop with it. A register
that takes one of these asynchronously changing outputs into its data,
enable or synchronous reset input sees it through a path of its own. If the
reset does not clear that register, its bits can resolve apart at the edge
where the reset rises, and the value can outlive the reset.

With one pin held low, every asynchronously changing register takes its
asserted value, and every other register whose next state is then a
constant counts as cleared (repeated until nothing changes). The check fails
on any register that is not cleared and has an asynchronously changing
register in its input cone, unless ALLOWED lists it.
"""

import collections
import json
import sys

sys.setrecursionlimit(1_000_000)

# Registers that may take an asynchronously changing register without being
# cleared by it: (register, asynchronous register, reason)
ALLOWED = [
    ("u_ring.both_rst", "u_ring_reset.rst_register",
     "one flop decides whether both resets were held together"),
    ("u_ring.both_rst", "u_core_reset_ring.rst_register",
     "one flop decides whether both resets were held together"),
    ("res_data", "res_valid",
     "read only while res_valid is set, and the core reset clears res_valid"),
    ("u_sched.input_descriptor", "dsc_ready",
     "read only behind input_valid, which the core reset clears"),
    ("u_sched.input_seq", "dsc_ready",
     "read only behind input_valid, which the core reset clears"),
]

PINS = ("rst_n", "ring_rst_n")
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}
GATES = {"$_AND_", "$_OR_", "$_MUX_", "$_XOR_", "$_NOT_"}
X = "x"


def fail(message):
    print(f"check_reset_capture: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_reset_capture.py NETLIST.json")
with open(sys.argv[1]) as handle:
    top = json.load(handle)["modules"].get("pdaf_wsched")
if top is None:
    fail("no module pdaf_wsched in the netlist")
ports = top["ports"]
for name in PINS + tuple(FUNCTIONAL):
    if name not in ports:
        fail(f"no port {name}")

# Name each bit by its shortest visible net
names = {}
for name, net in top["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        if isinstance(bit, int) and (bit not in names or len(label) < len(names[bit])):
            names[bit] = label


def bit_name(bit):
    return names.get(bit, f"<net {bit}>")


def base_name(bit):
    return bit_name(bit).split("[")[0]


# Index drivers, registers and inputs
driver = {}
registers = {}
for cell_name, cell in top["cells"].items():
    kind = cell["type"]
    pins = cell["connections"]
    if kind in GATES:
        driver[pins["Y"][0]] = (kind, pins)
    elif kind.startswith("$_") and "DFF" in kind:
        registers[cell_name] = cell
        driver[pins["Q"][0]] = ("register", pins)
    elif kind.startswith("$_"):
        fail(f"cell {cell_name} of type {kind} is not handled")
inputs = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            inputs[bit] = name
constants = {ports[name]["bits"][0]: value for name, value in FUNCTIONAL.items()}

# Find the registers and inputs in each bit's combinational cone
cone_memo = {}


def cone(bit):
    if not isinstance(bit, int) or bit in constants:
        return frozenset()
    if bit in cone_memo:
        return cone_memo[bit]
    cone_memo[bit] = frozenset()
    found = set()
    if bit in inputs:
        found.add(bit)
    elif bit in driver:
        kind, pins = driver[bit]
        if kind == "register":
            found.add(bit)
        elif kind == "$_MUX_" and pins["S"][0] in constants:
            found |= cone(pins["B" if constants[pins["S"][0]] else "A"][0])
        else:
            for pin, bits in pins.items():
                if pin != "Y":
                    found |= cone(bits[0])
    cone_memo[bit] = frozenset(found)
    return cone_memo[bit]


# Evaluate a bit in three values with some registers and pins fixed
def evaluate(bit, fixed, pins, memo):
    if bit in ("0", "1"):
        return int(bit)
    if not isinstance(bit, int):
        return X
    if bit in memo:
        return memo[bit]
    memo[bit] = X
    value = X
    if bit in constants:
        value = constants[bit]
    elif bit in inputs:
        value = pins.get(bit, X)
    elif bit in driver:
        kind, connections = driver[bit]
        if kind == "register":
            value = fixed.get(bit, X)
        else:
            a = evaluate(connections["A"][0], fixed, pins, memo)
            if kind == "$_NOT_":
                value = X if a == X else 1 - a
            elif kind == "$_MUX_":
                select = evaluate(connections["S"][0], fixed, pins, memo)
                b = evaluate(connections["B"][0], fixed, pins, memo)
                value = b if select == 1 else a if select == 0 else (a if a == b else X)
            else:
                b = evaluate(connections["B"][0], fixed, pins, memo)
                if kind == "$_AND_":
                    value = 0 if 0 in (a, b) else 1 if (a, b) == (1, 1) else X
                elif kind == "$_OR_":
                    value = 1 if 1 in (a, b) else 0 if (a, b) == (0, 0) else X
                else:
                    value = X if X in (a, b) else a ^ b
    memo[bit] = value
    return value


def choose(select, when_set, when_clear):
    if select == 1:
        return when_set()
    if select == 0:
        return when_clear()
    first, second = when_set(), when_clear()
    return first if first == second else X


# Next state of a flip-flop cell, from Yosys's fine-grained cell types
def next_state(cell, fixed, pins, memo):
    kind = cell["type"][2:-1]
    connections = cell["connections"]

    def value(pin):
        return evaluate(connections[pin][0], fixed, pins, memo)

    def asserted(pin, polarity):
        level = value(pin)
        return X if level == X else int(level == (1 if polarity == "P" else 0))

    held = fixed.get(connections["Q"][0], X)
    family, _, polarity = kind.partition("_")
    data = lambda: value("D")
    keep = lambda: held
    if family == "DFF" and len(polarity) == 1:
        return data()
    if family == "DFF" and len(polarity) == 3:
        return choose(asserted("R", polarity[1]), lambda: int(polarity[2]), data)
    if family == "DFFE" and len(polarity) == 2:
        return choose(asserted("E", polarity[1]), data, keep)
    if family == "DFFE" and len(polarity) == 4:
        return choose(asserted("R", polarity[1]), lambda: int(polarity[2]),
                      lambda: choose(asserted("E", polarity[3]), data, keep))
    if family == "SDFF":
        return choose(asserted("R", polarity[1]), lambda: int(polarity[2]), data)
    if family == "SDFFE":
        return choose(asserted("R", polarity[1]), lambda: int(polarity[2]),
                      lambda: choose(asserted("E", polarity[3]), data, keep))
    if family == "SDFFCE":
        return choose(asserted("E", polarity[3]),
                      lambda: choose(asserted("R", polarity[1]), lambda: int(polarity[2]), data), keep)
    fail(f"register type {cell['type']} is not handled")


# Registers with an asynchronous set or clear change between edges
asynchronous = {}
for cell in registers.values():
    if "R" in cell["connections"] and not cell["type"].startswith("$_SDFF"):
        asynchronous[cell["connections"]["Q"][0]] = cell
if not asynchronous:
    fail("no register with an asynchronous set or clear")

allowed_pairs = {(register, source) for register, source, _ in ALLOWED}
used_pairs = set()
violations = []
for pin in PINS:
    pins = {ports[pin]["bits"][0]: 0}

    # Hold the pin and settle every register that it fixes
    fixed = {}
    for _ in range(32):
        memo = {}
        settled = {}
        for cell in registers.values():
            state = next_state(cell, fixed, pins, memo)
            if state != X:
                settled[cell["connections"]["Q"][0]] = state
        if settled == fixed:
            break
        fixed = settled
    else:
        fail(f"{pin}: the held state did not settle in 32 steps")
    sources = {bit for bit in asynchronous if bit in fixed}
    if not sources:
        fail(f"{pin}: no asynchronous register follows the pin")
    print(f"{pin} held: {len(fixed)} registers fixed, asynchronous: "
          + ", ".join(sorted(bit_name(bit) for bit in sources)))

    # Find registers that take an asynchronous one and are not cleared
    taken = collections.defaultdict(set)
    for cell in registers.values():
        output = cell["connections"]["Q"][0]
        if output in fixed:
            continue
        reached = set()
        for pin_name, bits in cell["connections"].items():
            if pin_name not in ("Q", "C"):
                reached |= cone(bits[0])
        for source in reached & sources:
            taken[(base_name(output), base_name(source))].add(bit_name(output))
    for (register, source), bits in sorted(taken.items()):
        if (register, source) in allowed_pairs:
            used_pairs.add((register, source))
            print(f"  allowed: {register} ({len(bits)} bits) takes {source}")
        else:
            violations.append(f"{register} ({len(bits)} bits) takes {source} and is not cleared by {pin}")

for register, source, _ in ALLOWED:
    if (register, source) not in used_pairs:
        violations.append(f"allowed entry {register} / {source} matches nothing")
for line in violations:
    print(f"  {line}")
if violations:
    fail(f"{len(violations)} findings")
print("check_reset_capture: PASS")
