#!/usr/bin/env python3
"""Finds, by function, the nets of the base netlist that the first ECO builds on.

The eight bits of the tap store's status_count are traced from their slot_status registers back
through buffers and inverters to the gates that compute them. The logic behind those gates is then
simulated on random values of its inputs, 4,096 patterns at once, and from the count bits follow
the bits of the value that was incremented (match_count). The script looks for the earliest net
that carries each of bits 2 to 7, in either polarity, and for the carry into the top bit, since
the saturated top bit is the OR of that bit and its carry. It writes the nets as Tcl for eco/eco1.tcl and fails when it cannot
find them.
"""
import argparse
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
BIASES = (0.02, 0.1, 0.5, 0.9, 0.98)
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")


def read_liberty(path):
    """Output function and input pins of every combinational cell."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        body = text[start:index]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = function.group(1)
            elif direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
        if outputs:
            cells[name] = (outputs, inputs)
    return cells


def python_expression(function):
    # Only !, *, + and a parenthesized ^ occur in the kit's functions.
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and the driver of each net."""
    text = open(path).read()
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", body):
            pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def clean(name):
    return name.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = cells[cell][0] if cell in cells else {}
        for pin, net in pins.items():
            if pin in outputs or (cell not in cells and pin in ("Q", "Q_N")):
                drivers[clean(net)] = (name, pin)

    # COUNT BITS
    roots = []
    inverted = []
    for bit in range(8):
        register = f"u_core.u_tap_store.slot_status[{bit + 2}]$_DFF_PN0_"
        if register not in instances:
            sys.exit(f"count_function: no register {register}")
        net = clean(instances[register][1]["D"])
        inversions = 0
        while True:
            if net not in drivers:
                sys.exit(f"count_function: {net} has no driver")
            name, pin = drivers[net]
            cell = instances[name][0]
            kind = REPEATER.match(cell)
            if not kind:
                break
            inversions += kind.group(1) == "inv"
            net = clean(instances[name][1]["A"])
        roots.append(net)
        inverted.append(inversions % 2)

    # LOGIC BEHIND THE COUNT
    cone = {}
    order = []
    stack = list(roots)
    leaves = set()
    while stack:
        net = stack.pop()
        if net in cone or net in leaves:
            continue
        driver = drivers.get(net)
        if driver is None or instances[driver[0]][0] not in cells:
            leaves.add(net)
            continue
        name, pin = driver
        cell, pins = instances[name]
        inputs = [clean(pins[p]) for p in cells[cell][1] if p in pins]
        missing = [n for n in inputs if n not in cone and n not in leaves]
        if missing:
            stack.append(net)
            stack.extend(missing)
            continue
        cone[net] = (name, pin)
        order.append(net)

    # Uniform inputs seldom make a record match, and with no match the value incremented is all
    # ones. The patterns therefore come in blocks, and in each block every input is biased towards
    # 0 or 1 by its own draw, so that compares come out equal often enough.
    generator = random.Random(1)
    block = 64
    value = {}
    for net in sorted(leaves):
        bits = 0
        for start in range(0, PATTERNS, block):
            share = generator.choice(BIASES)
            word = 0
            for index in range(block):
                word |= (generator.random() < share) << index
            bits |= word << start
        value[net] = bits
    for net in order:
        name, pin = cone[net]
        cell, pins = instances[name]
        v = {p: value[clean(pins[p])] for p in cells[cell][1] if p in pins}
        v.update({"0": 0, "1": MASK})
        function = cells[cell][0][pin]
        value[net] = eval(python_expression(function), {"v": v}) & MASK

    # MATCH_COUNT
    count = [(value[root] ^ MASK) if flip else value[root] for root, flip in zip(roots, inverted)]
    carry = MASK
    matched = []
    for bit in range(8):
        if bit == 7:
            wrapped_before_top = carry
        matched.append(count[bit] ^ carry)
        carry &= matched[bit]
    wrapped = carry
    if wrapped == 0:
        sys.exit("count_function: no pattern wrapped the count; the simulation cannot tell the nets apart")

    position = {net: index for index, net in enumerate(order)}

    def earliest(signature, what, polarity=None):
        matches = [(net, 0) for net in order if value[net] == signature]
        matches += [(net, 1) for net in order if value[net] == signature ^ MASK]
        if polarity is not None and any(flip == polarity for _, flip in matches):
            matches = [match for match in matches if match[1] == polarity]
        if not matches:
            sys.exit(f"count_function: no net carries {what}")
        # the net nearest the inputs is the earliest
        found = min(matches, key=lambda match: position[match[0]])
        print(f"count_function: {what} on {found[0]} ({'inverted' if found[1] else 'true'}), "
              f"{len(matches)} nets match")
        return found

    # The two lowest bits are left to eco/eco1.tcl, which reads them from the count itself: their own
    # nets drive the increment's carries through weak gates, and a tap there slows every bit above.
    found = [earliest(matched[bit], f"bit {bit} of the value incremented") for bit in range(2, 8)]
    top_carry = earliest(wrapped_before_top, "the carry into bit 7", found[-1][1])

    with open(arguments.out, "w") as handle:
        handle.write("# written by eco/count_function.py from " + arguments.netlist + "\n")
        handle.write("set count_roots {" + " ".join(roots) + "}\n")
        handle.write("set count_inverted {" + " ".join(str(flip) for flip in inverted) + "}\n")
        handle.write("set wrap_terms {" + " ".join(f"{{{net} {flip}}}" for net, flip in found) + "}\n")
        handle.write(f"set top_carry {{{top_carry[0]} {top_carry[1]}}}\n")
    print(f"count_function: {len(order)} gates behind the count, {len(leaves)} inputs, "
          f"{bin(wrapped).count('1')} of {PATTERNS} patterns wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
