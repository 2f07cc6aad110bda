"""Placement map of a database, each cell in the colour of its unit.
Run as: openroad -python scripts/placement_map.py DB PNG"""

# The netlist is flat, so most cells carry no unit in their name. Such a cell
# takes the unit of a unit-named net that it drives, else the majority unit of
# its neighbours through the signal nets. Clock, scan-enable, supply and large
# nets carry no vote.

import os
import struct
import sys
import zlib

import odb

SCALE = 4  # pixels per um; the 205 um die gives a picture about 830 pixels wide
MAX_NET_PINS = 20  # a net with more pins than this carries no vote
MAX_ROUNDS = 30  # majority-vote rounds at most
USE_NET_NAMES = True  # a cell that drives a unit-named net takes that unit
CATCH_ALL = ("u_front", "u_back")  # net names in these scopes are the names of ports between units

# unit colours, first match of the instance name prefix wins
UNITS = [
    ("u_front.u_input_queue", (230, 120, 40)),
    ("u_front.u_interp", (240, 200, 40)),
    ("u_front.u_depth_store", (60, 150, 220)),
    ("u_front.g_lane", (90, 190, 90)),
    ("u_front", (150, 210, 150)),
    ("u_back.u_tag_store", (170, 90, 200)),
    ("u_back.u_tag_group", (220, 120, 200)),
    ("u_back.u_queue", (200, 60, 60)),
    ("u_back.g_bank", (120, 60, 30)),
    ("u_back.u_release", (40, 170, 170)),
    ("u_back.u_flush", (30, 90, 160)),
    ("u_back.u_apb_regs", (150, 150, 20)),
    ("u_back.u_core_regs", (250, 160, 150)),
    ("u_back", (200, 160, 200)),
]
CLOCK_TREE = (0, 0, 0)
OTHER = (215, 215, 215)
MACRO = (80, 80, 80)
MACRO_EDGE = (160, 160, 160)  # outline, which parts the macros of a back-to-back pair
BACKGROUND = (255, 255, 255)
TEXT = (0, 0, 0)
MACRO_TEXT = (255, 255, 255)

ODB_MAGIC = b"EHTABDAN"  # first bytes of an OpenDB file
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST")
CLOCK_PORTS = ("clk", "pclk")
CLOCK_PINS = ("CLK", "rclk", "wclk")  # flop, clock gate and register file clock pins
SCAN_PINS = ("SE", "SI")  # scan enable of flops and clock gates, scan input of flops
CLOCK_CELLS = ("BUF", "INV", "CKINV", "HB")  # cells a clock or scan enable passes through

# macros by unit: letter on the macro and group name for the row label
MACRO_GROUPS = [
    ("u_front.u_depth_store", "D", "depth"),
    ("u_back.u_tag_store", "T", "tag"),
    ("u_back.g_bank", "C", "counters"),
]

# 5x8 bitmap font: rows top to bottom, '#' set; row 7 is the baseline and
# row 8 holds descenders
FONT = {
    " ": ".....|.....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.|.....",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.|.....",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####|.....",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.|.....",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.|.....",
    "5": "#####|#....|####.|....#|....#|#...#|.###.|.....",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.|.....",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...|.....",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.|.....",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#|.....",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.|.....",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.|.....",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..|.....",
    "E": "#####|#....|#....|####.|#....|#....|#####|.....",
    "F": "#####|#....|#....|####.|#....|#....|#....|.....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####|.....",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#|.....",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.|.....",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..|.....",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#|.....",
    "L": "#....|#....|#....|#....|#....|#....|#####|.....",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#|.....",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#|.....",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.|.....",
    "P": "####.|#...#|#...#|####.|#....|#....|#....|.....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#|.....",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#|.....",
    "S": ".####|#....|#....|.###.|....#|....#|####.|.....",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..|.....",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.|.....",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..|.....",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.|.....",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#|.....",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..|.....",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####|.....",
    "a": ".....|.....|.###.|....#|.####|#...#|.####|.....",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.|.....",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.|.....",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####|.....",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.|.....",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...|.....",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#|.....",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.|.....",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.|.....",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.|.....",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#|.....",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#|.....",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.|.....",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....|.....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.|.....",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.|.....",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#|.....",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..|.....",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.|.....",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#|.....",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####|.....",
    ".": ".....|.....|.....|.....|.....|.##..|.##..|.....",
    ",": ".....|.....|.....|.....|.....|.##..|..#..|.#...",
    ":": ".....|.##..|.##..|.....|.....|.##..|.##..|.....",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
    "-": ".....|.....|.....|.###.|.....|.....|.....|.....",
    "+": ".....|..#..|..#..|#####|..#..|..#..|.....|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....|.....",
    "/": "....#|....#|...#.|..#..|.#...|#....|#....|.....",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.|.....",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...|.....",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.|.....",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.|.....",
    "|": "..#..|..#..|..#..|..#..|..#..|..#..|..#..|.....",
    "*": ".....|#.#.#|.###.|#####|.###.|#.#.#|.....|.....",
    "<": "...#.|..#..|.#...|#....|.#...|..#..|...#.|.....",
    ">": ".#...|..#..|...#.|....#|...#.|..#..|.#...|.....",
    "?": ".###.|#...#|....#|...#.|..#..|.....|..#..|.....",
}
FONT_HEIGHT = 8
FONT_ADVANCE = 6
GLYPHS = {char: [row for row in rows.split("|")] for char, rows in FONT.items()}


def fail(message):
    print(f"placement_map: error: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def unit_of(name):
    """Index in UNITS of the instance name's unit, or None."""
    name = name.replace("\\", "")
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix + ".") or name.startswith(prefix + "[") or name == prefix:
            return index
    return None


def is_physical(master):
    return master.getType() in PHYSICAL


def is_output(iterm):
    return iterm.getIoType() in ("OUTPUT", "INOUT")


def passes_through(master):
    """A buffer, inverter or delay cell, which a clock or scan enable crosses."""
    return not master.isBlock() and master.getName().startswith(CLOCK_CELLS)


def trace_clock_nets(block):
    """Clock nets from the clock ports (and nets marked CLOCK) through buffers,
    inverters and clock gates, and the buffers and inverters on them."""
    nets = {}
    pending = []
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            pending.append(bterm.getNet())
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            pending.append(net)
    tree_cells = set()
    while pending:
        net = pending.pop()
        if net.getId() in nets:
            continue
        nets[net.getId()] = net
        for iterm in net.getITerms():
            if is_output(iterm):
                continue
            instance = iterm.getInst()
            master = instance.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("ICG") and pin == "CLK":
                onward = True
            elif pin in CLOCK_PINS or pin in SCAN_PINS:
                onward = False
            else:
                onward = passes_through(master)
                if onward:
                    tree_cells.add(instance.getId())
            if onward:
                for out in instance.getITerms():
                    if is_output(out) and out.getNet() is not None:
                        pending.append(out.getNet())
    return set(nets), tree_cells


def trace_scan_nets(block):
    """The scan enable network (through buffers and inverters) and the nets on
    the scan ports, and the buffers and inverters of the scan enable network."""
    nets = set()
    buffers = set()
    pending = []
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_") and bterm.getNet() is not None:
            if bterm.getName() == "scan_en":
                pending.append(bterm.getNet())
            else:
                nets.add(bterm.getNet().getId())
    while pending:
        net = pending.pop()
        if net.getId() in nets:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            if is_output(iterm) or not passes_through(iterm.getInst().getMaster()):
                continue
            buffers.add(iterm.getInst().getId())
            for out in iterm.getInst().getITerms():
                if is_output(out) and out.getNet() is not None:
                    pending.append(out.getNet())
    return nets, buffers


def propagate(labels, fixed, members, nets_of):
    """Majority vote over the neighbours through the nets, all free cells at
    once in each round, until no label changes or MAX_ROUNDS. A tie keeps the
    cell's label if it is among the tied, else takes the first unit of UNITS.
    Returns the number of labels changed in each round and whether the labels
    settled."""
    dirty = [cell for cell in range(len(labels)) if not fixed[cell] and nets_of[cell]]
    history = []
    while dirty and len(history) < MAX_ROUNDS:
        changed = []
        for cell in dirty:
            tally = {}
            for net in nets_of[cell]:
                for other in members[net]:
                    if other != cell:
                        label = labels[other]
                        if label is not None:
                            tally[label] = tally.get(label, 0) + 1
            if not tally:
                continue
            best = max(tally.values())
            current = labels[cell]
            if current is not None and tally.get(current) == best:
                continue
            changed.append((cell, min(label for label, votes in tally.items() if votes == best)))
        for cell, label in changed:
            labels[cell] = label
        history.append(len(changed))
        dirty = sorted({other for cell, _ in changed for net in nets_of[cell]
                        for other in members[net] if not fixed[other]})
    return history, not dirty


def fill(rows, left, top, right, bottom, colour):
    """Fill pixels left <= x < right, top <= y < bottom."""
    height = len(rows)
    width = len(rows[0]) // 3 if rows else 0
    left, right = max(left, 0), min(right, width)
    if right <= left:
        return
    span = bytes(colour) * (right - left)
    for y in range(max(top, 0), min(bottom, height)):
        rows[y][3 * left:3 * right] = span


def text_width(text, size=1):
    return (len(text) * FONT_ADVANCE - 1) * size if text else 0


def draw_text(rows, x, y, text, colour, size=1):
    """Text with its top-left corner at (x, y)."""
    for char in text:
        glyph = GLYPHS.get(char, GLYPHS["?"])
        for dy, line in enumerate(glyph):
            for dx, bit in enumerate(line):
                if bit == "#":
                    fill(rows, x + dx * size, y + dy * size, x + (dx + 1) * size,
                         y + (dy + 1) * size, colour)
        x += FONT_ADVANCE * size


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        fail(f"{path}: empty file")
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            fail(f"{path}: not an OpenDB database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:  # a C++ abort ends the process non-zero as well
        fail(f"{path}: cannot be read ({error})")
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"{path}: no block in the database")
    return database, block


def macro_labels(macros, die_middle_y):
    """Letter and number for each macro, D0 to D3 west to east along the north
    row and D4 on along the south, and a label for each row."""
    rows = {"north": [], "south": []}
    for instance, unit in macros:
        box = instance.getBBox()
        side = "north" if (box.yMin() + box.yMax()) / 2 > die_middle_y else "south"
        rows[side].append((box.xMin(), instance, unit))
    counters = {}
    labels = {}
    row_text = {}
    for side in ("north", "south"):
        groups = []
        for _, instance, unit in sorted(rows[side], key=lambda item: item[0]):
            prefix = UNITS[unit][0] if unit is not None else ""
            letter, group = "M", "macros"
            for group_prefix, group_letter, group_name in MACRO_GROUPS:
                if prefix == group_prefix:
                    letter, group = group_letter, group_name
            number = counters.get(letter, 0)
            counters[letter] = number + 1
            labels[instance.getId()] = f"{letter}{number}"
            if groups and groups[-1][0] == group:
                groups[-1][2] = f"{letter}{number}"
            else:
                groups.append([group, f"{letter}{number}", f"{letter}{number}"])
        parts = [f"{group} {first}" + (f"-{last}" if last != first else "")
                 for group, first, last in groups]
        row_text[side] = f"{side} macro row ({len(rows[side])}): " + ", ".join(parts) if parts else ""
    return labels, row_text


def attribute(block):
    """Cells (macros included, physical cells left out), the unit of each
    cell's name, the unit after the vote, which cells are clock tree, and
    figures of the vote."""
    instances = []
    index_of = {}
    for instance in block.getInsts():
        if not is_physical(instance.getMaster()):
            index_of[instance.getId()] = len(instances)
            instances.append(instance)
    named = [unit_of(instance.getName()) for instance in instances]

    clock_nets, tree_ids = trace_clock_nets(block)
    scan_nets, scan_ids = trace_scan_nets(block)
    skipped = {"clock": 0, "scan": 0, "supply": 0, f"over {MAX_NET_PINS} pins": 0}
    members = []
    nets_of = [[] for _ in instances]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            skipped["supply"] += 1
            continue
        if net.getId() in clock_nets:
            skipped["clock"] += 1
            continue
        if net.getId() in scan_nets or net.getName().startswith("scan_"):
            skipped["scan"] += 1
            continue
        pins = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() not in SCAN_PINS]
        if len(pins) + len(net.getBTerms()) > MAX_NET_PINS:
            skipped[f"over {MAX_NET_PINS} pins"] += 1
            continue
        cells = sorted({index_of[iterm.getInst().getId()] for iterm in pins
                        if iterm.getInst().getId() in index_of})
        if len(cells) < 2:
            continue
        for cell in cells:
            nets_of[cell].append(len(members))
        members.append(cells)

    tree = [label is None and instance.getId() in tree_ids for label, instance in zip(named, instances)]
    net_named = [None] * len(instances)
    driven = net_units(block, index_of, clock_nets | scan_nets) if USE_NET_NAMES else {}
    for cell, units in driven.items():
        if named[cell] is None and not tree[cell]:
            net_named[cell] = max(sorted(set(units)), key=units.count)
    labels = [a if a is not None else b for a, b in zip(named, net_named)]
    # cells named by prefix or by the net they drive keep their unit, and
    # clock-tree cells lie on clock nets only
    fixed = [label is not None or is_tree for label, is_tree in zip(labels, tree)]
    history, settled = propagate(labels, fixed, members, nets_of)
    vote = {"nets": len(members), "history": history, "settled": settled, "skipped": skipped,
            "scan buffers": {index_of[key] for key in scan_ids if key in index_of}}
    return instances, named, net_named, labels, tree, vote


def net_units(block, index_of, skip):
    """Units of the unit-named signal nets that each cell drives. Synthesis
    keeps the RTL names of many nets, also in units without a named cell
    (the depth/stencil lanes hold no register)."""
    driven = {}
    for net in block.getNets():
        if net.getId() in skip or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        unit = unit_of(net.getName())
        if unit is None or UNITS[unit][0] in CATCH_ALL:
            continue
        for iterm in net.getITerms():
            if is_output(iterm) and iterm.getInst().getId() in index_of:
                driven.setdefault(index_of[iterm.getInst().getId()], []).append(unit)
    return driven


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python scripts/placement_map.py DB PNG")
    db_path, png_path = sys.argv[1], sys.argv[2]
    _, block = read_block(db_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if die.dx() <= 0 or die.dy() <= 0:
        fail(f"{db_path}: no die area")
    placed = sum(1 for instance in block.getInsts()
                 if not instance.getMaster().isBlock() and not is_physical(instance.getMaster())
                 and instance.isPlaced())
    if placed == 0:
        fail(f"{db_path}: no placed standard cell")

    instances, named, net_named, labels, tree, vote = attribute(block)
    macros = [(instance, label) for instance, label in zip(instances, named) if instance.getMaster().isBlock()]

    # counts over standard cells: named by prefix, by a driven net's name, by the vote
    counts = {kind: [0] * len(UNITS) for kind in ("prefix", "net", "vote")}
    tree_count = grey_count = 0
    for cell, instance in enumerate(instances):
        if instance.getMaster().isBlock():
            continue
        if named[cell] is not None:
            counts["prefix"][named[cell]] += 1
        elif tree[cell]:
            tree_count += 1
        elif net_named[cell] is not None:
            counts["net"][net_named[cell]] += 1
        elif labels[cell] is not None:
            counts["vote"][labels[cell]] += 1
        else:
            grey_count += 1
    totals = [sum(counts[kind][unit] for kind in counts) for unit in range(len(UNITS))]

    # picture: plot of the die with a label strip above and below, legend under it
    margin = 6
    strip = FONT_HEIGHT + 6
    plot_width = int(die.dx() / dbu * SCALE) + 1
    plot_height = int(die.dy() / dbu * SCALE) + 1
    legend_entries = [(prefix, colour, totals[unit])
                      for unit, (prefix, colour) in enumerate(UNITS)]
    legend_entries += [("clock tree", CLOCK_TREE, tree_count), ("no unit found", OTHER, grey_count),
                       ("macro", MACRO, len(macros))]
    columns = 3
    column_width = plot_width // columns
    line = FONT_HEIGHT + 4
    legend_rows = (len(legend_entries) + columns - 1) // columns
    width = plot_width + 2 * margin
    plot_top = margin + strip
    legend_top = plot_top + plot_height + strip + 2
    height = legend_top + legend_rows * line + margin
    rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def pixel_box(box):
        left = margin + int((box.xMin() - die.xMin()) / dbu * SCALE)
        right = max(left + 1, margin + int((box.xMax() - die.xMin()) / dbu * SCALE))
        top = plot_top + plot_height - 1 - int((box.yMax() - die.yMin()) / dbu * SCALE)
        bottom = plot_top + plot_height - 1 - int((box.yMin() - die.yMin()) / dbu * SCALE)
        return left, top, right, bottom + 1

    # die outline, then grey cells, unit cells and clock tree on top
    fill(rows, margin - 1, plot_top - 1, margin + plot_width + 1, plot_top, MACRO)
    fill(rows, margin - 1, plot_top + plot_height, margin + plot_width + 1, plot_top + plot_height + 1, MACRO)
    fill(rows, margin - 1, plot_top - 1, margin, plot_top + plot_height + 1, MACRO)
    fill(rows, margin + plot_width, plot_top - 1, margin + plot_width + 1, plot_top + plot_height + 1, MACRO)
    layers = ([], [], [])
    for cell, instance in enumerate(instances):
        if instance.getMaster().isBlock() or not instance.isPlaced():
            continue
        if tree[cell]:
            layers[2].append((instance, CLOCK_TREE))
        elif labels[cell] is None:
            layers[0].append((instance, OTHER))
        else:
            layers[1].append((instance, UNITS[labels[cell]][1]))
    for layer in layers:
        for instance, colour in layer:
            fill(rows, *pixel_box(instance.getBBox()), colour)

    middle_y = (die.yMin() + die.yMax()) / 2
    macro_label, row_text = macro_labels(macros, middle_y)
    for instance, _ in macros:
        left, top, right, bottom = pixel_box(instance.getBBox())
        fill(rows, left, top, right, bottom, MACRO_EDGE)
        fill(rows, left + 1, top + 1, right - 1, bottom - 1, MACRO)
        label = macro_label[instance.getId()]
        size = 2 if text_width(label, 2) + 4 <= right - left else 1
        draw_text(rows, (left + right - text_width(label, size)) // 2,
                  (top + bottom - FONT_HEIGHT * size) // 2, label, MACRO_TEXT, size)
    draw_text(rows, margin, margin + 1, row_text["north"], TEXT)
    draw_text(rows, margin, plot_top + plot_height + 4, row_text["south"], TEXT)
    caption = os.path.basename(db_path)
    draw_text(rows, width - margin - text_width(caption), margin + 1, caption, TEXT)

    for entry, (name, colour, count) in enumerate(legend_entries):
        x = margin + (entry // legend_rows) * column_width
        y = legend_top + (entry % legend_rows) * line
        fill(rows, x, y, x + 12, y + FONT_HEIGHT - 1, colour)
        draw_text(rows, x + 16, y, f"{name} {count}", TEXT)

    write_png(png_path, width, height, rows)

    print(f"placement_map: {db_path}: {placed} placed standard cells, {len(macros)} macros")
    print(f"placement_map: {'unit':<24} {'by prefix':>10} {'by connectivity':>16} "
          f"{'(of it net name':>16} {'vote)':>6} {'total':>8}")

    def row(title, prefix, net, vote_count):
        print(f"placement_map: {title:<24} {prefix:>10} {net + vote_count:>16} {net:>16} "
              f"{vote_count:>6} {prefix + net + vote_count:>8}")
    for unit, (prefix, _) in enumerate(UNITS):
        row(prefix, counts["prefix"][unit], counts["net"][unit], counts["vote"][unit])
    row("all units", *(sum(counts[kind]) for kind in ("prefix", "net", "vote")))
    print(f"placement_map: {'clock tree (no unit)':<24} {tree_count:>10}")
    scan_grey = sum(1 for cell in vote["scan buffers"] if labels[cell] is None)
    print(f"placement_map: {'left grey (no unit)':<24} {grey_count:>10}  "
          f"(of them {scan_grey} buffers of the scan enable network)")
    state = ("no label changes any more" if vote["settled"] else
             f"stopped at the cap of {MAX_ROUNDS} rounds, {vote['history'][-1]} labels changed in the last")
    print(f"placement_map: majority vote over {vote['nets']} nets, {len(vote['history'])} rounds, {state}; "
          "nets without a vote: " + ", ".join(f"{kind} {count}" for kind, count in vote["skipped"].items()))
    print(f"placement_map: {png_path} {width}x{height}")


if __name__ == "__main__":
    main()
