"""Bad input for the four-state simulation: the flop behind one output loses
its reset. Every input of its D cone that the core reset drives, through
buffers and inverters only, is tied to the value it has out of reset."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(?:\(\*.*?\*\)\s*)*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def parse(text):
    """Instances as (cell, name, pins, span), pins as {pin: (net, span)}."""
    instances = []
    position = 0
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in ("module", "assign", "wire", "input", "output"):
            pins = {}
            base = position + found.start(3)
            for pin in PIN.finditer(found.group(3)):
                pins[pin.group(1)] = (pin.group(2).strip(), (base + pin.start(2), base + pin.end(2)))
            instances.append((found.group(1), found.group(2), pins))
        position += len(statement) + 1
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="rast_ready")
    parser.add_argument("--reset", default="rst", help="active-high core reset net")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instances = parse(text)
    driver = {}
    loads = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, (net, _) in pins.items():
            if pin in OUTPUTS:
                driver[net] = index
            else:
                loads.setdefault(net, []).append((index, pin))

    # Flop behind the port, through buffers and inverters
    net = arguments.port
    while True:
        index = driver.get(net)
        if index is None:
            sys.exit(f"four_state_bad_netlist: {net} has no driver")
        cell, name, flop_pins = instances[index]
        if cell.startswith(("BUF", "INV")):
            net = flop_pins["A"][0]
            continue
        if not cell.startswith("DFF"):
            sys.exit(f"four_state_bad_netlist: {arguments.port} is driven by {cell} {name}, not a flop")
        break
    print(f"four_state_bad_netlist: {arguments.port} comes from {name}")

    # Nets of the reset, with the value each has out of reset
    idle = {arguments.reset: "1'b0"}
    pending = [arguments.reset]
    while pending:
        net = pending.pop()
        for index, pin in loads.get(net, []):
            cell, _, tree_pins = instances[index]
            if cell.startswith(("BUF", "INV")) and "Y" in tree_pins:
                value = idle[net] if cell.startswith("BUF") else ("1'b1" if idle[net] == "1'b0" else "1'b0")
                if tree_pins["Y"][0] not in idle:
                    idle[tree_pins["Y"][0]] = value
                    pending.append(tree_pins["Y"][0])

    # D cone up to the flops and ports, with its reset inputs tied
    edits = []
    seen = set()
    pending = [flop_pins["D"][0]]
    while pending:
        net = pending.pop()
        index = driver.get(net)
        if index is None or index in seen:
            continue
        seen.add(index)
        cell, name, cone_pins = instances[index]
        if cell.startswith(("DFF", "SDF")) or cell.startswith("fakeregfile"):
            continue
        for pin, (input_net, span) in cone_pins.items():
            if pin in OUTPUTS:
                continue
            if input_net in idle:
                edits.append((span, idle[input_net], f"{name}.{pin}"))
            else:
                pending.append(input_net)
    if not edits:
        sys.exit("four_state_bad_netlist: the reset does not reach the D cone")

    for (begin, end), value, where in sorted(edits, reverse=True):
        text = text[:begin] + value + text[end:]
        print(f"four_state_bad_netlist: {where} tied to {value}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
