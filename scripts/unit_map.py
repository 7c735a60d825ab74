#!/usr/bin/env python3
# ==============================================================================
# unit_map.py  picture of a placed partition coloured by unit
# ==============================================================================
# Usage: unit_map.py CELLS.txt WIDTH_UM HEIGHT_UM OUT.png [ROUTE_DRC.rpt]
# Cells from unit_map.tcl at half a pixel per
# micron: candidate builder red, hit buffer green, slots blue, hit input
# ochre, template port purple, the rest grey; taps are left out. Router
# markers from a detailed route's report, if given, are drawn as black
# crosses.
import re
import struct
import sys
import zlib

cells, width, height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
drc = sys.argv[5] if len(sys.argv) > 5 else None
scale = 0.5
w, h = int(width * scale) + 1, int(height * scale) + 1
image = [[(255, 255, 255)] * w for _ in range(h)]
colours = {'u_builder': (220, 30, 30), 'u_hit_buffer': (30, 160, 30), 'slot': (40, 80, 220),
           'u_hit_input': (200, 150, 0), 'u_template_port': (150, 0, 150)}
count = 0
for line in open(cells):
    name, unit, master, x0, y0, x1, y1 = line.split()
    if 'tap' in master:
        continue
    if name.startswith('g_slot'):
        unit = 'slot'
    colour = colours.get(unit, (150, 150, 150))
    x0, y0, x1, y1 = [int(v) / 1000.0 * scale for v in (x0, y0, x1, y1)]
    for y in range(int(y0), max(int(y0) + 1, int(y1))):
        for x in range(int(x0), max(int(x0) + 1, int(x1))):
            if 0 <= x < w and 0 <= y < h:
                image[h - 1 - y][x] = colour
    count += 1
if count == 0:
    sys.exit('unit_map: no cells in %s' % cells)
if drc:
    for m in re.finditer(r'bbox = \(([\d.]+), ([\d.]+)\)', open(drc).read()):
        x, y = float(m.group(1)) * scale, float(m.group(2)) * scale
        for d in range(-2, 3):
            for xx, yy in ((int(x + d), int(h - 1 - y + d)), (int(x + d), int(h - 1 - y - d))):
                if 0 <= xx < w and 0 <= yy < h:
                    image[yy][xx] = (0, 0, 0)
raw = b''.join(b'\x00' + bytes(v for p in row for v in p) for row in image)


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


open(out, 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', w, h, 8, 2, 0, 0, 0))
                      + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))
print('unit_map: %d cells drawn in %s' % (count, out))
