#!/usr/bin/env python3
# ==============================================================================
# shrink_png.py  box-filtered smaller copy of an 8-bit RGB(A) PNG
# ==============================================================================
# Usage: shrink_png.py IN.png OUT.png FACTOR
# The flow's final report draws its pictures at full size; the run records
# keep a copy shrunk by an integer factor, written as 8-bit RGB.

import struct
import sys
import zlib

source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
data = open(source, 'rb').read()
if data[:8] != b'\x89PNG\r\n\x1a\n':
    sys.exit('shrink_png: %s is not a PNG' % source)

chunks = []
position = 8
while position < len(data):
    length, kind = struct.unpack('>I4s', data[position:position + 8])
    chunks.append((kind, data[position + 8:position + 8 + length]))
    position += 12 + length
header = dict(chunks)[b'IHDR']
width, height, depth, color, _, _, interlace = struct.unpack('>IIBBBBB', header)
if depth != 8 or color not in (2, 6) or interlace:
    sys.exit('shrink_png: only 8-bit RGB or RGBA without interlace')
channels = 3 if color == 2 else 4
raw = zlib.decompress(b''.join(body for kind, body in chunks if kind == b'IDAT'))

# Undo the scanline filters
stride = width * channels
rows = []
previous = bytearray(stride)
offset = 0
for _ in range(height):
    kind = raw[offset]
    line = bytearray(raw[offset + 1:offset + 1 + stride])
    offset += 1 + stride
    for i in range(stride):
        left = line[i - channels] if i >= channels else 0
        up = previous[i]
        corner = previous[i - channels] if i >= channels else 0
        if kind == 1:
            line[i] = (line[i] + left) & 255
        elif kind == 2:
            line[i] = (line[i] + up) & 255
        elif kind == 3:
            line[i] = (line[i] + (left + up) // 2) & 255
        elif kind == 4:
            estimate = left + up - corner
            distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
            pick = left if distances[0] <= distances[1] and distances[0] <= distances[2] else (up if distances[1] <= distances[2] else corner)
            line[i] = (line[i] + pick) & 255
    rows.append(line)
    previous = line

# Average each factor x factor box
small_width, small_height = width // factor, height // factor
out = bytearray()
for y in range(small_height):
    out.append(0)
    for x in range(small_width):
        for c in range(3):
            total = 0
            for dy in range(factor):
                row = rows[y * factor + dy]
                for dx in range(factor):
                    total += row[(x * factor + dx) * channels + c]
            out.append(total // (factor * factor))

def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)

png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', small_width, small_height, 8, 2, 0, 0, 0)) \
    + chunk(b'IDAT', zlib.compress(bytes(out), 9)) + chunk(b'IEND', b'')
open(target, 'wb').write(png)
print('shrink_png: %s %dx%d -> %s %dx%d' % (source, width, height, target, small_width, small_height))
