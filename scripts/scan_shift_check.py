"""Scan chain lengths and polarities from the scan shift bench's dump."""

import argparse
import re
import sys

CHAINS = 16
MIN_COMPARED = 32


def fail(message):
    print(f"scan_shift_check: {message}")
    sys.exit(1)


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) (clk|pclk) (\d+)", line)
            member = re.fullmatch(r"  (\S+)", line)
            if header:
                chain = int(header.group(1))
                if chain in chains:
                    fail(f"{path}:{number}: chain {chain} listed twice")
                current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                chains[chain] = current
            elif member and current is not None:
                current["flops"].append(member.group(1).replace("\\", ""))
            else:
                fail(f"{path}:{number}: unparsed line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            fail(f"{path}: chain {chain} gives length {entry['length']} but lists {len(entry['flops'])} flops")
        if entry["length"] < 1:
            fail(f"{path}: chain {chain} is empty")
        clock = "pclk" if chain == CHAINS - 1 else "clk"
        if entry["clock"] != clock:
            fail(f"{path}: chain {chain} is on {entry['clock']}, the pclk flops have chain {CHAINS - 1} of their own")
    return chains


def netlist_flops(path):
    """Instance names of the netlist's flops, by cell name."""
    flops = {}
    pattern = re.compile(r"^\s*((?:SDF|DFF)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                name = found.group(2)
                flops[name[1:] if name.startswith("\\") else name] = found.group(1)
    return flops


def read_dump(path):
    phases = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            phase, outputs, inputs = fields
            # Bit strings are written MSB first
            phases.setdefault(phase, []).append((outputs[::-1], inputs[::-1]))
    return phases


def measure(samples, chain):
    """Smallest shift d and inversion with scan_out(t) = scan_in(t - d) for the
    rest of the phase, over at least MIN_COMPARED bits."""
    outputs = [sample[0][chain] for sample in samples]
    inputs = [sample[1][chain] for sample in samples]
    for delay in range(1, len(samples) - MIN_COMPARED + 1):
        for inverted in (False, True):
            if all(
                outputs[t] in "01" and inputs[t - delay] in "01"
                and (outputs[t] != inputs[t - delay]) == inverted
                for t in range(delay, len(samples))
            ):
                return delay, inverted
    return None, None


def held(samples, chain):
    values = {sample[0][chain] for sample in samples}
    return len(values) == 1 and values <= {"0", "1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_list")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("dump", nargs="?")
    parser.add_argument("--cycles", action="store_true", help="print the cycles of each phase and stop")
    arguments = parser.parse_args()

    chains = read_chain_list(arguments.chain_list)
    if arguments.cycles:
        longest = max(entry["length"] for entry in chains.values())
        print(2 * longest + MIN_COMPARED,
              max(entry["length"] for entry in chains.values() if entry["clock"] == "pclk") + 2 * MIN_COMPARED,
              max(entry["length"] for entry in chains.values() if entry["clock"] == "clk") + 2 * MIN_COMPARED)
        return
    if arguments.dump is None:
        parser.error("netlist and dump are needed")

    # Chain list against the netlist
    flops = netlist_flops(arguments.netlist)
    listed = [flop for entry in chains.values() for flop in entry["flops"]]
    problems = []
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flops listed on more than one chain")
    unknown = [flop for flop in listed if not flops.get(flop, "").startswith("SDFH")]
    if unknown:
        problems.append(f"{len(unknown)} listed flops are not scan flops of the netlist, first {unknown[0]}")
    left = sorted(set(flops) - set(listed))
    if left:
        problems.append(f"{len(left)} flops of the netlist are on no chain, first {left[0]}")
    print(f"scan_shift_check: {len(listed)} flops listed, {len(flops)} flops in the netlist")
    for problem in problems:
        print(f"scan_shift_check: {problem}")

    phases = read_dump(arguments.dump)
    for phase in ("both", "pclk", "clk"):
        if len(phases.get(phase, [])) < MIN_COMPARED:
            fail(f"{arguments.dump}: phase {phase} missing or too short")

    def polarity(inverted):
        return "inverted" if inverted else "same"

    print(f"{'chain':>5} {'clock':>5} {'length':>13} {'polarity':>19} {'own clock alone':>16}"
          f" {'other clock alone':>17}  result")
    print(f"{'':>11} {'list/measured':>13} {'expected/measured':>19}")
    failed = []
    for chain in range(CHAINS):
        entry = chains[chain]
        length = entry["length"]
        expected = length % 2 == 1
        notes = []

        delay, inverted = measure(phases["both"], chain)
        if delay is None:
            notes.append("broken")
        elif delay != length:
            notes.append("wrong length")
        elif inverted != expected:
            notes.append("wrong polarity")

        own, other = ("pclk", "clk") if entry["clock"] == "pclk" else ("clk", "pclk")
        alone_delay, alone_inverted = measure(phases[own], chain)
        if alone_delay is None:
            alone = "broken"
        else:
            alone = f"{alone_delay} {polarity(alone_inverted)}"
        if (alone_delay, alone_inverted) != (length, expected):
            notes.append(f"fails with {own} alone")
        still = held(phases[other], chain)
        if not still:
            notes.append(f"moves with {other} alone")

        lengths = f"{length}/" + ("-" if delay is None else str(delay))
        polarities = f"{polarity(expected)}/" + ("-" if delay is None else polarity(inverted))
        result = "pass" if not notes else "FAIL (" + ", ".join(notes) + ")"
        print(f"{chain:>5} {entry['clock']:>5} {lengths:>13} {polarities:>19} {alone:>16}"
              f" {'held' if still else 'moved':>17}  {result}")
        if notes:
            failed.append(chain)

    if problems or failed:
        summary = []
        if failed:
            summary.append("chains " + " ".join(str(chain) for chain in failed) + " failed")
        summary.extend(problems)
        print("scan_shift_check: FAIL, " + "; ".join(summary))
        sys.exit(1)
    print(f"scan_shift_check: all {CHAINS} chains pass")


if __name__ == "__main__":
    main()
