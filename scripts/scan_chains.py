#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
MODULE_PORT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


class ChainError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


# CELL MODELS
def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for body in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\w+)", body)
            if not header:
                continue
            names = set()
            for match in MODULE_PORT.finditer(body):
                names.update(name.strip() for name in match.group(1).split(",") if name.strip())
            outputs[header.group(1)] = names
    return outputs


# NETLIST
def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "input", "output", "wire", "endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ChainError(f"{path}: cannot read statement {statement[:80]}")
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if not net.startswith("{")}
        for pin, nets in BUS_PIN.findall(body):
            nets = [net.strip() for net in nets.split(",")]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        instances[name.strip()] = (cell, pins)
    if not instances:
        raise ChainError(f"{path}: no cell instances found")
    return instances


def driver_map(instances, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise ChainError(f"cell {cell} of {name} has no model")
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[cell] and net:
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers: {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def port_pad(instances, port, prefix):
    for name, (cell, pins) in instances.items():
        if cell.startswith(prefix) and pins.get("pad") == port:
            return name
    raise ChainError(f"port {port} has no {prefix} pad")


# TRACE
def through_buffers(net, instances, drivers):
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        cell, pins = instances[name]
        if not re.match(r"sg13g2_(buf|dlygate|inv)", cell):
            break
        inversions += cell.startswith("sg13g2_inv")
        net = pins["A"]
    return net, inversions % 2


def trace_sequence(bit, instances, drivers):
    pad = port_pad(instances, f"sym_data[{bit}]", "sg13g2_IOPadOut")
    test_mode_net = instances[port_pad(instances, "test_mode", "sg13g2_IOPadIn")][1]["p2c"]
    scan_in = f"sample_data[{bit}]"
    net = instances[pad][1]["c2p"]
    sequence = []
    inverted = set()
    flop_count = 0
    inversions = 0
    mux = None
    visited = set()

    while True:
        if net in visited:
            raise ChainError(f"chain {bit} loops at net {net}")
        visited.add(net)
        if net not in drivers:
            raise ChainError(f"chain {bit} stops at undriven net {net or '(open pin)'} after {flop_count} flops")
        name, pin = drivers[net]
        cell, pins = instances[name]

        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("sg13g2_mux2") and mux is None and not sequence:
            if through_buffers(pins["S"], instances, drivers) != (test_mode_net, 0):
                raise ChainError(f"scan-output mux {name} of chain {bit} is not selected by test_mode")
            mux = name
            net = pins["A1"]
        elif "SCD" in pins and "SCE" in pins:
            if pin != "Q":
                raise ChainError(f"chain {bit} leaves flop {name} by pin {pin}")
            sequence.append(("flop", name))
            flop_count += 1
            if inversions % 2:
                inverted.add(name)
            net = pins["SCD"]
        elif cell.startswith("sg13g2_dllrq"):
            sequence.append(("lockup", name))
            net = pins["D"]
        elif cell.startswith("sg13g2_IOPadIn"):
            if pins.get("pad") != scan_in:
                raise ChainError(f"chain {bit} starts at pad {pins.get('pad')}, not {scan_in}")
            break
        else:
            raise ChainError(f"chain {bit} runs into {cell} {name} after {flop_count} flops")

    if mux is None:
        raise ChainError(f"sym_data[{bit}] has no scan-output mux")
    if inversions % 2:
        raise ChainError(f"chain {bit} inverts ({inversions} inverters)")
    sequence.reverse()
    return sequence, inverted


def chain_members(sequence, inverted):
    flops = [name for kind, name in sequence if kind == "flop"]
    lockups = [name for kind, name in sequence if kind == "lockup"]
    return flops, lockups, inverted


def trace_chain(bit, instances, drivers):
    return chain_members(*trace_sequence(bit, instances, drivers))


# READ REGISTERS
# In test mode the macro's A_MEN pin is held low, so the enable register that the bypass takes
# cannot be traced from the macro. It is named here from the wrapper's instance name.
ENABLE_REGISTERS = [
    (r"(.*\.g_ring\[\d+\]\.u_sram)$", r"\1.men_q"),
    (r"(.*)\.g_store\[(\d+)\]\.u_sram_([ab])$", r"\1.macro_men_\3[\2]"),
]


def load_map(instances, outputs):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] not in outputs[cell] and net:
                loads.setdefault(net, []).append((name, pin))
    return loads


def is_sequential(cell, pins):
    return "SCD" in pins or re.match(r"RM_IHPSG13|sg13g2_(IOPad|dl[hl]|s?lgcp|dfr)", cell) is not None


def fan_in(net, instances, drivers, depth):
    nets = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current not in drivers:
                continue
            name, pin = drivers[current]
            cell, pins = instances[name]
            if is_sequential(cell, pins):
                continue
            following += [source for input_pin, source in pins.items() if input_pin != pin and source not in nets]
        nets.update(following)
        frontier = following
    return nets


def capturing_flops(net, instances, loads, depth):
    flops = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if "SCD" in pins:
                    if pin == "D":
                        flops.add(name)
                elif not is_sequential(cell, pins):
                    following += [pins[output] for output in ("X", "Y") if pins.get(output)]
        frontier = following
    return flops


def register_flop(net, instances, drivers, what):
    source, inversions = through_buffers(net, instances, drivers)
    if inversions:
        raise ChainError(f"{what} takes the complement of its register")
    name, pin = drivers.get(source, (None, None))
    if name is None or "SCD" not in instances[name][1] or pin != "Q":
        raise ChainError(f"{what} is not driven by a scan flop")
    return name


def read_register_bits(instances, drivers, loads):
    """The read register of every macro output bit and the registers its test bypass takes."""
    flops_by_register = {}
    for name, (_, pins) in instances.items():
        if "SCD" in pins:
            flops_by_register.setdefault(name.lstrip("\\").split("$")[0], []).append(name)

    macros = sorted(name for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13"))
    if not macros:
        raise ChainError("no memory macros found")
    bits = []
    for macro in macros:
        cell, pins = instances[macro]
        wrapper = macro.lstrip("\\").removesuffix(".u_macro")
        enable = next((re.sub(pattern, replace, wrapper) for pattern, replace in ENABLE_REGISTERS
                       if re.match(pattern, wrapper)), None)
        if enable is None or len(flops_by_register.get(enable, [])) != 1:
            raise ChainError(f"{macro}: no single enable register for wrapper {wrapper}")
        enable_flop = flops_by_register[enable][0]
        # Repair puts buffers and inverter pairs on the enable's way to the macro (eight cells deep
        # in one layout), so the search reaches well beyond the wrapper's own gates.
        if instances[enable_flop][1]["Q"] not in fan_in(pins["A_MEN"], instances, drivers, 16):
            raise ChainError(f"{macro}: enable register {enable} does not reach A_MEN")

        # bypass = write data ^ {address, read enable, write enable, macro enable}
        width = sum(1 for pin in pins if pin.startswith("A_DOUT["))
        address_width = sum(1 for pin in pins if pin.startswith("A_ADDR["))
        controls = [register_flop(pins[f"A_ADDR[{bit}]"], instances, drivers, f"{macro} A_ADDR[{bit}]")
                    for bit in range(address_width)]
        controls += [register_flop(pins[pin], instances, drivers, f"{macro} {pin}") for pin in ("A_REN", "A_WEN")]
        controls.append(enable_flop)
        if width == 0 or len(controls) > width:
            raise ChainError(f"{macro}: {width} data bits, {len(controls)} control bits")

        for bit in range(width):
            read = capturing_flops(pins[f"A_DOUT[{bit}]"], instances, loads, 6)
            if len(read) != 1:
                raise ChainError(f"{macro} A_DOUT[{bit}] reaches {len(read)} flops, not one read register")
            data = register_flop(pins[f"A_DIN[{bit}]"], instances, drivers, f"{macro} A_DIN[{bit}]")
            control = controls[bit] if bit < len(controls) else None
            bits.append((macro, bit, read.pop(), data, control))
    return macros, bits


# CLOCK DOMAINS
# A domain is named by the pin of its functional clock. The clock is followed back through the tree,
# delay cells and clock gates to a pad, or to a test clock mux and from there along its functional input.
def clock_domain(net, instances, drivers):
    inversions = 0
    while net in drivers:
        name, _ = drivers[net]
        cell, pins = instances[name]
        kind = re.match(r"sg13g2_(buf|dlygate|inv|slgcp|lgcp|mux2|IOPadIn)", cell)
        if not kind:
            raise ChainError(f"clock net {net} is driven by {cell} {name}")
        kind = kind.group(1)
        if kind == "IOPadIn":
            port = pins["pad"]
            return port + (" inverted" if inversions % 2 else "")
        inversions += kind == "inv"
        net = pins["CLK"] if kind in ("slgcp", "lgcp") else pins["A0"] if kind == "mux2" else pins["A"]
    raise ChainError(f"clock net {net or '(open pin)'} has no driver")


def chain_crossings(bit, sequence, instances, drivers):
    domains = []
    crossings = []
    position = 0
    previous = None
    pending = []
    for kind, name in sequence:
        pins = instances[name][1]
        if kind == "lockup":
            pending.append(name)
            continue
        position += 1
        domain = clock_domain(pins["CLK"], instances, drivers)
        if previous is None:
            domains.append(domain)
            if pending:
                raise ChainError(f"chain {bit} begins with lockup latch {pending[0]}")
        elif domain != previous:
            if len(pending) != 1:
                raise ChainError(f"chain {bit} crosses from {previous} to {domain} before flop {position} "
                                 f"through {len(pending)} lockup latches")
            latch_domain = clock_domain(instances[pending[0]][1]["GATE_N"], instances, drivers)
            if latch_domain != previous:
                raise ChainError(f"lockup latch {pending[0]} of chain {bit} is gated by {latch_domain}, not {previous}")
            crossings.append((pending[0], position - 1, previous, domain))
            domains.append(domain)
        elif pending:
            raise ChainError(f"lockup latch {pending[0]} of chain {bit} sits inside domain {domain}")
        previous = domain
        pending = []
    if pending:
        raise ChainError(f"chain {bit} ends with lockup latch {pending[0]}")
    return domains, crossings


# CLOCK GATES
# Every register and latch that a gate's output reaches through the clock tree. A gate that clocks
# another gate, or a register on the inverted clock, is refused, because the capture case judges
# one rising edge through one gate.
def gated_registers(gates, instances, loads):
    registers = {}
    latches = {}
    for gate in gates:
        frontier = [(instances[gate][1]["GCLK"], 0)]
        while frontier:
            net, inversions = frontier.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                    frontier.append((pins.get("X") or pins.get("Y"), inversions + cell.startswith("sg13g2_inv")))
                elif re.match(r"sg13g2_s?dfrbpq", cell) and pin == "CLK":
                    if inversions % 2:
                        raise ChainError(f"register {name} takes the inverted clock of gate {gate}")
                    registers[name] = gate
                elif cell.startswith("sg13g2_dllrq") and pin == "GATE_N":
                    latches[name] = gate
                else:
                    raise ChainError(f"clock gate {gate} drives {cell} {name} at pin {pin}")
    return registers, latches


def probe_name(name):
    return f"{name} " if name.startswith("\\") else name


def write_probes(path, gates, registers, off_chain):
    lines = [
        "module scan_gate_probes;",
        "",
        f"  wire [{len(gates) - 1}:0] enable;",
        f"  wire [{len(registers) - 1}:0] data;",
        "  // One spare bit, tied low, because a vector cannot be empty.",
        f"  wire [{len(off_chain)}:0] held;",
        "",
    ]
    lines += [f"  assign enable[{index}] = scan_shift_tb.dut.{probe_name(gate)}.GATE;" for index, gate in enumerate(gates)]
    lines += [f"  assign data[{index}] = scan_shift_tb.dut.{probe_name(name)}.D;" for index, name in enumerate(registers)]
    lines += [f"  assign held[{index}] = scan_shift_tb.dut.{probe_name(name)}.Q;" for index, name in enumerate(off_chain)]
    lines += [f"  assign held[{len(off_chain)}] = 1'b0;", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# TABLE
def write_table(path, chains, digest, others):
    def cell(items):
        return ", ".join(f"``{item}``" for item in items) if items else "none"

    lines = [
        f".. Generated by scripts/scan_chains.py --rst from a netlist whose chains have sha256 {digest[:16]}.",
        ".. make scan-map writes it again. Do not edit by hand.",
        "",
        ".. list-table:: Scan chains",
        "   :header-rows: 1",
        "   :widths: 8 16 14 10 30 22",
        "",
        "   * - Chain",
        "     - Scan in",
        "     - Scan out",
        "     - Flops",
        "     - Clock domains, from scan in",
        "     - Lockup latches",
    ]
    for bit, (flops, domains, crossings) in enumerate(chains):
        lines += [
            f"   * - {bit}",
            f"     - ``sample_data[{bit}]``",
            f"     - ``sym_data[{bit}]``",
            f"     - {len(flops):,}",
            f"     - {cell(domains)}",
            f"     - {len(crossings)}",
        ]
    lines += [""]

    latches = [(bit, crossing) for bit, (_, _, crossings) in enumerate(chains) for crossing in crossings]
    if latches:
        lines += [
            ".. list-table:: Lockup latches",
            "   :header-rows: 1",
            "   :widths: 8 22 14 28 28",
            "",
            "   * - Chain",
            "     - Latch",
            "     - After flop, counted from scan in",
            "     - From",
            "     - To",
        ]
        for bit, (latch, position, source, target) in latches:
            lines += [
                f"   * - {bit}",
                f"     - ``{latch}``",
                f"     - {position:,}",
                f"     - ``{source}``",
                f"     - ``{target}``",
            ]
        lines += [""]

    total = sum(len(flops) for flops, _, _ in chains)
    lines += [
        f"The chains hold {total:,} scan flops. Besides them and the lockup latches the netlist holds "
        f"{others['plain']} flops without scan, {others['spares']} spare registers, which are on no chain, "
        f"{others['latches']} other latches, {others['gates']} clock gates "
        f"with their test enable on {others['gate_enable']} and {others['macros']} memory macros.",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# SETTINGS
def setting(path, name):
    match = re.search(rf"^set {name} (\S+)", Path(path).read_text(), re.M)
    if not match:
        raise ChainError(f"{path} does not set {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the chain list, the capture map and the plusarg file")
    parser.add_argument("--rst", help="also write the chain table as reStructuredText")
    args = parser.parse_args()

    try:
        chain_count = int(setting(args.settings, "scan_chains"))
        balance_pct = setting(args.settings, "scan_balance_pct")
        instances = read_netlist(args.netlist)
        outputs = output_pins(args.models)
        drivers = driver_map(instances, outputs)
        traces = [trace_sequence(bit, instances, drivers) for bit in range(chain_count)]
        chains = [chain_members(sequence, inverted) for sequence, inverted in traces]
        crossings = [chain_crossings(bit, sequence, instances, drivers) for bit, (sequence, _) in enumerate(traces)]
        scan_en = instances[port_pad(instances, "scan_en", "sg13g2_IOPadIn")][1]["p2c"]
        test_mode = instances[port_pad(instances, "test_mode", "sg13g2_IOPadIn")][1]["p2c"]
    except (ChainError, OSError, KeyError) as error:
        print(f"scan trace failed: {error}", file=sys.stderr)
        return 1

    loads = load_map(instances, outputs)
    try:
        macros, read_bits = read_register_bits(instances, drivers, loads)
    except (ChainError, KeyError) as error:
        print(f"capture map failed: {error}", file=sys.stderr)
        return 1

    errors = []

    # every scan flop on exactly one chain
    scan_flops = {name for name, (_, pins) in instances.items() if "SCD" in pins and "SCE" in pins}
    seen = {}
    for bit, (flops, _, _) in enumerate(chains):
        for flop in flops:
            if flop in seen:
                errors.append(f"flop {flop} is on chains {seen[flop]} and {bit}")
            seen[flop] = bit
    missing = sorted(scan_flops - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    # scan enable on every flop
    unenabled = sorted(flop for flop in scan_flops
                       if through_buffers(instances[flop][1].get("SCE", ""), instances, drivers) != (scan_en, 0))
    if unenabled:
        errors.append(f"{len(unenabled)} scan flops do not take SCE from scan_en, first {unenabled[0]}")

    # clock gates open in shift
    # A gate on test_mode is open in capture as well. That passes here and fails the gated capture.
    gates = sorted(name for name, (cell, _) in instances.items() if re.match(r"sg13g2_s?lgcp", cell))
    gate_enables = {}
    for name in gates:
        source = through_buffers(instances[name][1].get("SCE", ""), instances, drivers)
        net = {(scan_en, 0): "scan_en", (test_mode, 0): "test_mode"}.get(source, "another net")
        if net == "another net":
            errors.append(f"clock gate {name} takes its test enable from neither scan_en nor test_mode")
        gate_enables.setdefault(net, []).append(name)
    try:
        registers, gated_latches = gated_registers(gates, instances, loads)
    except (ChainError, KeyError) as error:
        print(f"gate map failed: {error}", file=sys.stderr)
        return 1

    # balance
    lengths = [len(flops) for flops, _, _ in chains]
    spread = max(lengths) - min(lengths)
    limit = balance_pct / 100.0 * min(lengths)
    if spread > limit:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread}, more than {balance_pct}% ({limit:.1f})")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as report:
        for bit, (flops, lockups, _) in enumerate(chains):
            report.write(f"chain {bit} sample_data[{bit}] to sym_data[{bit}] {len(flops)} flops {len(lockups)} lockups\n")
            for flop in flops:
                report.write(f"  {flop}\n")

    # capture map, one line a read-register bit, positions counted from scan-in
    # A flop behind an odd number of chain inverters holds the complement of the bit shifted in and
    # unloads the complement of what it captured, so the expected bit takes one flip for each.
    position = {}
    inverted = set()
    for bit, (flops, _, flipped) in enumerate(chains):
        position.update((flop, (bit, index)) for index, flop in enumerate(flops))
        inverted |= flipped
    gate_index = {gate: index for index, gate in enumerate(gates)}
    with open(out / "capture.txt", "w") as capture:
        for macro, bit, read, data, control in read_bits:
            sources = [read, data] + ([control] if control else [])
            unplaced = [flop for flop in sources if flop not in position]
            if unplaced:
                errors.append(f"{unplaced[0]} of {macro} bit {bit} is on no chain")
                continue
            invert = sum(flop in inverted for flop in sources) % 2
            control_place = position[control] if control else (-1, -1)
            name = read.lstrip("\\")
            capture.write(f"{macros.index(macro)} {bit} {position[read][0]} {position[read][1]} "
                          f"{position[data][0]} {position[data][1]} {control_place[0]} {control_place[1]} "
                          f"{gate_index.get(registers.get(read), -1)} {invert} {name}\n")

    # gate map, one line a gated register, with its gate, its chain position and, for a register on
    # no chain, its place among the states that the bench reads directly
    gated = sorted(registers, key=lambda name: (gate_index[registers[name]], position.get(name, (-1, -1))))
    off_chain = [name for name in gated if name not in position]
    with open(out / "gates.txt", "w") as gate_map:
        for index, gate in enumerate(gates):
            name = gate.lstrip("\\")
            gate_map.write(f"{index} {name}\n")
    with open(out / "gated.txt", "w") as gated_map:
        for name in gated:
            chain, place = position.get(name, (-1, -1))
            held = off_chain.index(name) if name in off_chain else -1
            plain = name.lstrip("\\")
            gated_map.write(f"{gate_index[registers[name]]} {chain} {place} {held} {int(name in inverted)} {plain}\n")
    if gates and gated:
        write_probes(out / "gate_probes.sv", gates, gated, off_chain)
    else:
        errors.append(f"{len(gates)} clock gates and {len(gated)} registers behind them, nothing for the gated capture")

    with open(out / "chains.f", "w") as plusargs:
        for bit, length in enumerate(lengths):
            plusargs.write(f"+chain_length{bit}={length}\n")
        plusargs.write(f"+capture_map={out / 'capture.txt'}\n")
        plusargs.write(f"+gate_map={out / 'gates.txt'}\n")
        plusargs.write(f"+gated_map={out / 'gated.txt'}\n")

    for bit, ((flops, lockups, _), (domains, _)) in enumerate(zip(chains, crossings)):
        print(f"chain {bit}: {len(flops)} flops, {len(lockups)} lockup latches, domains {' '.join(domains)}")
    print(f"scan trace: {sum(lengths)} of {len(scan_flops)} scan flops in {chain_count} chains, spread {spread}")
    print(f"capture map: {len(read_bits)} read-register bits of {len(macros)} macros, "
          f"{sum(control is not None for *_, control in read_bits)} with a control bit folded in, "
          f"{sum(read in registers for _, _, read, _, _ in read_bits)} behind a clock gate")
    enable_text = ", ".join(f"{len(names)} on {net}" for net, names in sorted(gate_enables.items()))
    print(f"gate map: {len(gates)} clock gates ({enable_text or 'none'}), {len(registers)} registers behind them, "
          f"{len(off_chain)} of them on no chain, {len(gated_latches)} latches")
    for error in errors:
        print(f"scan trace failed: {error}", file=sys.stderr)
    if errors:
        return 1

    # The table is written only for a netlist that passes every check above.
    if args.rst:
        lockup_names = {name for _, lockups, _ in chains for name in lockups}
        others = {
            "plain": sum(1 for name, (cell, _) in instances.items()
                         if re.match(r"sg13g2_df", cell) and not name.startswith("spare_")),
            "spares": sum(1 for name, (cell, _) in instances.items()
                          if re.match(r"sg13g2_df", cell) and name.startswith("spare_")),
            "latches": sum(1 for name, (cell, _) in instances.items()
                           if re.match(r"sg13g2_dl(?!ygate)", cell) and name not in lockup_names),
            "gates": len(gates),
            "gate_enable": " and ".join(f"``{net}``" for net in sorted(gate_enables)) or "none",
            "macros": len(macros),
        }
        # The chains, not the whole netlist, name the table: a metal-only change leaves them as they are.
        digest = hashlib.sha256("\n".join(" ".join(flops) for flops, _, _ in chains).encode()).hexdigest()
        write_table(args.rst, [(flops, domains, crossing) for (flops, _, _), (domains, crossing) in zip(chains, crossings)],
                    digest, others)

        print(f"scan table: {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
