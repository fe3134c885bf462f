# Routing congestion picture for runs/: python3 flow/congestion_map.py MAP.csv OUT.png
# Each 2 um square shows its worst gcell: white empty, yellow half full, orange
# to red nearly full, dark red over capacity.
import collections
import csv
import struct
import sys
import zlib

dump, picture = sys.argv[1], sys.argv[2]
square = 2.0
scale = 2

usage = collections.defaultdict(float)
width = height = 0
for row in csv.DictReader(open(dump)):
    column = int(float(row["x0"]) // square)
    line = int(float(row["y0"]) // square)
    usage[(column, line)] = max(usage[(column, line)], float(row["value (%)"]))
    width, height = max(width, column + 1), max(height, line + 1)
if not usage:
    sys.exit(f"{dump}: no heat map data")


def colour(percent):
    if percent <= 0:
        return (255, 255, 255)
    if percent > 100:
        return (120, 0, 0)
    fraction = percent / 120.0
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


# PNG rows from the top down, each pixel scaled up
raw = bytearray()
for line in range(height - 1, -1, -1):
    pixels = bytearray()
    for column in range(width):
        pixels += bytes(colour(usage.get((column, line), 0.0))) * scale
    for _ in range(scale):
        raw += b"\x00" + pixels


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))
