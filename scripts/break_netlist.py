#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_chains import (ChainError, driver_map, fan_in, load_map, output_pins, port_pad, read_netlist,
                         read_register_bits, trace_chain)


def reconnect(text, instance, pin, net):
    match = re.search(rf"\s{re.escape(instance)}\s+\(", text)
    if not match:
        raise ChainError(f"instance {instance} not found")
    start = match.start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\s*\((\\\S+\s|[^()\s]*)\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise ChainError(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def add_tie(text, cell, pin, net):
    body_end = text.rindex("endmodule")
    text = text[:body_end] + f" {cell} {net}_cell (.{pin}({net}));\n" + text[body_end:]
    wires = text.index("\n wire ") + 1
    return text[:wires] + f" wire {net};\n" + text[wires:]


def add_inverter(text, source, net):
    body_end = text.rindex("endmodule")
    text = text[:body_end] + f" sg13g2_inv_1 {net}_cell (.A({source} ), .Y({net}));\n" + text[body_end:]
    wires = text.index("\n wire ") + 1
    return text[:wires] + f" wire {net};\n" + text[wires:]


def bypass_pin(wrapper, bit, instances, drivers, outputs):
    macros, read_bits = read_register_bits(instances, drivers, load_map(instances, outputs))
    entry = next((entry for entry in read_bits
                  if entry[0].lstrip("\\") == f"{wrapper}.u_macro" and entry[1] == bit), None)
    if entry is None:
        raise ChainError(f"no read register for bit {bit} of {wrapper}")
    _, _, read, data, _ = entry

    # first gate in front of the read register's D, past buffers and inverters
    net = instances[read][1]["D"]
    while True:
        name, pin = drivers[net]
        cell, pins = instances[name]
        if not re.match(r"sg13g2_(buf|dlygate|inv)", cell):
            break
        net = pins["A"]
    data_net = instances[data][1]["Q"]
    inputs = [input_pin for input_pin, source in pins.items()
              if input_pin != pin and data_net in fan_in(source, instances, drivers, 4)]
    if len(inputs) != 1:
        raise ChainError(f"{name} ({cell}) in front of {read} has {len(inputs)} inputs from {data}")
    return read, name, inputs[0], pins[inputs[0]]


def control_flop(port, instances, drivers):
    net = instances[port_pad(instances, port, "sg13g2_IOPadOut")][1]["c2p"]
    while net in drivers:
        name, _ = drivers[net]
        cell, pins = instances[name]
        if "RESET_B" in pins:
            return name
        if not re.match(r"sg13g2_(buf|dlygate|inv)", cell):
            raise ChainError(f"{port} is driven by {cell} {name}, not by a flop")
        net = pins["A"]
    raise ChainError(f"{port} has no driving flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--open-scan-input", type=int, metavar="CHAIN", help="leave SCD open on the middle flop of a chain")
    fault.add_argument("--tie-scan-enable", type=int, metavar="CHAIN", help="tie SCE low on the middle flop of a chain")
    fault.add_argument("--drop-reset", metavar="PORT", help="tie RESET_B high on the flop that drives an output port")
    fault.add_argument("--invert-bypass", nargs=2, metavar=("WRAPPER", "BIT"),
                       help="invert the test bypass of one read-register bit of a memory wrapper")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        instances = read_netlist(args.netlist)
        outputs = output_pins(args.models)
        drivers = driver_map(instances, outputs)

        if args.invert_bypass:
            wrapper, bit = args.invert_bypass[0], int(args.invert_bypass[1])
            read, gate, pin, source = bypass_pin(wrapper, bit, instances, drivers, outputs)
            text = reconnect(text, gate, pin, "broken_bypass")
            text = add_inverter(text, source, "broken_bypass")
            print(f"bypass into {read} inverted at pin {pin} of {gate}")
        elif args.drop_reset:
            flop = control_flop(args.drop_reset, instances, drivers)
            text = reconnect(text, flop, "RESET_B", "broken_reset_high")
            text = add_tie(text, "sg13g2_tiehi", "L_HI", "broken_reset_high")
            print(f"RESET_B of {flop} ({args.drop_reset}) tied high")
        else:
            chain = args.open_scan_input if args.open_scan_input is not None else args.tie_scan_enable
            flops, _, _ = trace_chain(chain, instances, drivers)
            flop = flops[len(flops) // 2]
            if args.open_scan_input is not None:
                text = reconnect(text, flop, "SCD", "")
                print(f"SCD of {flop} (chain {chain}, flop {len(flops) // 2}) left open")
            else:
                text = reconnect(text, flop, "SCE", "broken_scan_low")
                text = add_tie(text, "sg13g2_tielo", "L_LO", "broken_scan_low")
                print(f"SCE of {flop} (chain {chain}, flop {len(flops) // 2}) tied low")
    except (ChainError, OSError, KeyError) as error:
        print(f"break_netlist: {error}", file=sys.stderr)
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
