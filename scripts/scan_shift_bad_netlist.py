"""Bad input for the scan shift simulation: one chain broken by moving a
flop's SI to its own D net, and an inverter put in front of a flop's SI on
another chain."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def chain_flops(path, chain):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.fullmatch(r"chain (\d+) \w+ \d+\n?", line)
            if header:
                current = int(header.group(1))
            elif current == chain:
                flops.append(line.strip().replace("\\", ""))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("output")
    parser.add_argument("--broken", type=int, nargs=2, default=[4, 400], metavar=("CHAIN", "STAGE"))
    parser.add_argument("--inverted", type=int, nargs=2, default=[9, 300], metavar=("CHAIN", "STAGE"))
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    spans = {}
    position = 0
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if found and found.group(1).startswith("SDFH"):
            name = found.group(2)
            name = name[1:] if name.startswith("\\") else name
            base = position + found.start(3)
            spans[name] = {pin.group(1): (pin.group(2), base + pin.start(2), base + pin.end(2))
                           for pin in PIN.finditer(found.group(3))}
        position += len(statement) + 1

    def stage_pins(chain, stage):
        flops = chain_flops(arguments.chain_list, chain)
        if stage >= len(flops) or flops[stage] not in spans:
            sys.exit(f"scan_shift_bad_netlist: no stage {stage} of chain {chain} in the netlist")
        print(f"scan_shift_bad_netlist: chain {chain} stage {stage} is {flops[stage]}")
        return spans[flops[stage]]

    broken = stage_pins(*arguments.broken)
    inverted = stage_pins(*arguments.inverted)
    data_net = broken["D"][0]
    scan_net, begin, end = inverted["SI"]
    edits = [
        (broken["SI"][1], broken["SI"][2], data_net),
        (begin, end, "scan_shift_bad_net"),
    ]
    for begin, end, net in sorted(edits, reverse=True):
        text = text[:begin] + net + text[end:]

    # The new net is declared after the port list, the inverter at the end
    header_end = text.index(";") + 1
    text = text[:header_end] + "\n  wire scan_shift_bad_net;" + text[header_end:]
    module_end = text.rindex("endmodule")
    text = (text[:module_end]
            + f" INVx1_ASAP7_75t_L scan_shift_bad_inverter (.A({scan_net}), .Y(scan_shift_bad_net));\n"
            + text[module_end:])
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan_shift_bad_netlist: chain {arguments.broken[0]} SI moved to {data_net.strip()},"
          f" chain {arguments.inverted[0]} SI through an inverter from {scan_net.strip()}")


if __name__ == "__main__":
    main()
