"""Placement map of a database: each standard cell filled in the colour of its
unit, macros in grey. Run as: openroad -python scripts/placement_map.py DB PNG"""

import struct
import sys
import zlib

import odb

SCALE = 5  # pixels per um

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
    ("u_back.u_apb_regs", (0, 0, 0)),
    ("u_back.u_core_regs", (100, 100, 100)),
    ("u_back", (200, 160, 200)),
]
OTHER = (215, 215, 215)
MACRO = (80, 80, 80)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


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


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1
    rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        box = instance.getBBox()
        colour = MACRO if master.isBlock() else colour_of(instance.getName())
        left = int((box.xMin() - die.xMin()) / dbu * SCALE)
        right = max(left + 1, int((box.xMax() - die.xMin()) / dbu * SCALE))
        top = height - 1 - int((box.yMax() - die.yMin()) / dbu * SCALE)
        bottom = height - 1 - int((box.yMin() - die.yMin()) / dbu * SCALE)
        for y in range(max(top, 0), min(bottom, height - 1) + 1):
            rows[y][3 * left:3 * right] = bytes(colour) * (right - left)

    write_png(sys.argv[2], width, height, rows)
    print(f"placement_map: {sys.argv[2]} {width}x{height}")


main()
