#!/usr/bin/env python3
# ==============================================================================
# demand_map.py  global-route demand by unit and layer, and its map
# ==============================================================================
import collections
import re
import struct
import sys
import zlib

guide_file, nets_file, log_file, png_file = sys.argv[1:5]

# Resource and demand of each layer from the router's final congestion
# report. Guides are padded, so each layer's guide count is scaled to the
# router's own demand before it is shared out to the units and the map.
capacity_per_layer = {}
router_demand = {}
report = open(log_file).read()
final = report.rfind('Final congestion report')
if final < 0:
    sys.exit('demand_map: no final congestion report in %s' % log_file)
for match in re.finditer(r'^(met\d)\s+(\d+)\s+(\d+)\s+[\d.]+%', report[final:], re.M):
    capacity_per_layer[match.group(1)] = float(match.group(2))
    router_demand[match.group(1)] = float(match.group(3))

unit_of = {}
hpwl = collections.Counter()
for line in open(nets_file):
    name, unit, pins, length = line.split()
    unit_of[name] = unit
    hpwl[unit] += float(length)

GCELL = 6900
demand = collections.defaultdict(collections.Counter)
grid = collections.Counter()
xmax = ymax = 0
net = None
with open(guide_file) as handle:
    for line in handle:
        line = line.strip()
        if line == '(' or not line:
            continue
        if line == ')':
            net = None
            continue
        fields = line.split()
        if len(fields) == 1:
            net = fields[0]
            continue
        x1, y1, x2, y2 = (int(v) for v in fields[:4])
        layer = fields[4]
        if layer == 'li1':
            continue
        gx1, gy1 = x1 // GCELL, y1 // GCELL
        gx2, gy2 = (x2 - 1) // GCELL, (y2 - 1) // GCELL
        cells = (gx2 - gx1 + 1) * (gy2 - gy1 + 1)
        unit = unit_of.get(net, unit_of.get(net.replace('\\', ''), 'unknown'))
        demand[unit][layer] += cells
        for gx in range(gx1, gx2 + 1):
            for gy in range(gy1, gy2 + 1):
                grid[(gx, gy, layer)] += 1
        xmax = max(xmax, gx2)
        ymax = max(ymax, gy2)

layers = ['met1', 'met2', 'met3', 'met4']
missing = [layer for layer in layers if layer not in router_demand]
if missing:
    sys.exit('demand_map: %s missing from the congestion report' % ' '.join(missing))
total_hpwl = sum(hpwl.values())
total = {layer: sum(demand[u][layer] for u in demand) for layer in layers}
scale = {layer: router_demand[layer] / total[layer] for layer in layers}
for unit in demand:
    for layer in layers:
        demand[unit][layer] = round(demand[unit][layer] * scale[layer])
total = {layer: sum(demand[u][layer] for u in demand) for layer in layers}
print('%-16s %9s %6s %9s %9s %9s %9s %9s %6s' % ('unit', 'hpwl_um', 'share', *layers, 'demand', 'share'))
grand = sum(total.values())
for unit in sorted(hpwl, key=lambda u: -hpwl[u]):
    row = [demand[unit][layer] for layer in layers]
    print('%-16s %9.0f %5.1f%% %9d %9d %9d %9d %9d %5.1f%%' % (unit, hpwl[unit], 100 * hpwl[unit] / total_hpwl, *row, sum(row), 100 * sum(row) / grand))
print('%-16s %9.0f %6s %9d %9d %9d %9d %9d' % ('total', total_hpwl, '', *[total[l] for l in layers], grand))

# demand over capacity per gcell, all layers together
cells_count = (xmax + 1) * (ymax + 1)
cap = {layer: capacity_per_layer.get(layer, 0.0) / cells_count for layer in layers}
cap_sum = sum(cap.values()) or 1.0
width, height = xmax + 1, ymax + 1
pixel = 4
rows = []
for gy in range(height - 1, -1, -1):
    row = bytearray([0])
    for gx in range(width):
        used = sum(grid[(gx, gy, layer)] * scale[layer] for layer in layers)
        ratio = used / cap_sum
        if ratio < 0.5:
            color = (255, 255, int(255 * (1 - 2 * ratio)))
        elif ratio < 1.0:
            color = (255, int(255 * (2 - 2 * ratio)), 0)
        else:
            shade = max(60, int(255 - 200 * min(1.0, ratio - 1.0)))
            color = (shade, 0, shade)
        row += bytes(color) * pixel
    for _ in range(pixel):
        rows.append(bytes(row))
raw = b''.join(rows)
def chunk(tag, data):
    return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data) & 0xffffffff)
png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width * pixel, height * pixel, 8, 2, 0, 0, 0)) \
    + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
open(png_file, 'wb').write(png)
print('map %d x %d gcells, capacity per gcell %.1f tracks, guide scale %s' % (width, height, cap_sum, ' '.join('%s %.2f' % (l, scale[l]) for l in layers)))
print('capacity %s' % ' '.join('%s %d' % (l, capacity_per_layer[l]) for l in layers))
