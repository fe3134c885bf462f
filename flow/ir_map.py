#!/usr/bin/env python3
"""Static IR drop map of the top from sign-off's ir/NET.voltage.csv files."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

SCALE = 1.5
MARGIN = 40
BAR_WIDTH = 18
TEXT_HEIGHT = 14
BUDGET_PCT = 2.0

# blue, cyan, green, yellow, red
STOPS = np.array([[0.0, 40, 40, 150], [0.25, 30, 150, 220], [0.5, 60, 190, 90],
                  [0.75, 240, 210, 40], [1.0, 200, 30, 30]])


def colour(values):
    values = np.clip(values, 0.0, 1.0)
    channels = [np.interp(values, STOPS[:, 0], STOPS[:, k]) for k in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def supply_volts(log):
    match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", log.read_text())
    if not match:
        sys.exit(f"ir_map: no supply voltage in {log}")
    return float(match.group(1))


def read_drops(path, supply):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            points.append((row["Instance"], float(row["X location"]),
                           float(row["Y location"]), abs(supply - volts) * 1000))
    if not points:
        sys.exit(f"ir_map: {path} has no rows")
    return points


def read_layout(def_path, lef_path, master):
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % master,
                     lef_path.read_text(), re.S)
    if not size:
        sys.exit(f"ir_map: no SIZE for {master} in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    units = die = None
    banks = {}
    component = re.compile(r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % master)
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif master in line:
                match = component.search(line)
                if match:
                    name, x, y, orient = match.groups()
                    x, y = float(x) / units, float(y) / units
                    w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
                    banks[name] = (x, y, x + w, y + h)
    if die is None or not banks:
        sys.exit(f"ir_map: no die area or no {master} in {def_path}")
    return die, banks


def text_mask(text, height):
    """Pixel mask of a string, height in pixels, from KLayout's stroke font."""
    if kdb is None:
        return np.zeros((height, 1), dtype=bool)
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, generator.dheight() / height)
    box = region.bbox()
    if box.empty():
        return np.zeros((height, 1), dtype=bool)
    columns = box.right - box.left + 2
    rows = box.top - box.bottom + 2
    area = region.rasterize(kdb.Point(box.left - 1, box.bottom - 1), kdb.Vector(1, 1),
                            kdb.Vector(1, 1), columns, rows)
    return np.flipud(np.array(area) > 0.3)


def stamp(image, text, x, y, rgb=(255, 255, 255), height=TEXT_HEIGHT):
    mask = text_mask(text, height)
    rows, columns = mask.shape
    y0, x0 = max(int(y), 0), max(int(x), 0)
    y1, x1 = min(y0 + rows, image.shape[0]), min(x0 + columns, image.shape[1])
    if y1 > y0 and x1 > x0:
        image[y0:y1, x0:x1][mask[:y1 - y0, :x1 - x0]] = rgb


def outline(image, x0, y0, x1, y1, rgb):
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def panel(net, points, die, banks, limit, supply_mv):
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    worst = np.full((height, width), np.nan)
    pins = {}
    for name, x, y, drop in points:
        if name in banks:
            pins[name] = max(pins.get(name, 0.0), drop)
            continue
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        if 0 <= column < width and 0 <= row < height and not drop <= worst[row, column]:
            worst[row, column] = drop
    # close the small gaps between cell pins
    for _ in range(3):
        empty = np.isnan(worst)
        if not empty.any():
            break
        padded = np.pad(worst, 1, constant_values=np.nan)
        shifted = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            fill = np.nanmax(np.where(np.isnan(shifted), -np.inf, shifted), axis=0)
        worst = np.where(empty & np.isfinite(fill), fill, worst)

    image = np.full((height + 2 * MARGIN, width + 2 * MARGIN + 3 * BAR_WIDTH + 60, 3), 24, dtype=np.uint8)
    body = image[MARGIN:MARGIN + height, MARGIN:MARGIN + width]
    known = ~np.isnan(worst)
    body[known] = colour(worst[known] / limit)
    body[~known] = (60, 60, 60)

    for name, (x0, y0, x1, y1) in banks.items():
        left, right = int(x0 * SCALE), int(x1 * SCALE)
        top, bottom = height - 1 - int(y1 * SCALE), height - 1 - int(y0 * SCALE)
        if name in pins:
            body[top:bottom + 1, left:right + 1] = colour(np.array([pins[name] / limit]))[0]
        outline(body, left, top, right, bottom, (255, 255, 255))
        # The stroke font has capitals only, so drops carry no unit in the picture.
        label = f"{name.replace('u_bank', 'BANK ')}  {pins[name]:.1f}" if name in pins else name
        stamp(body, label, left + 6, top + 6, (0, 0, 0))

    all_drops = [p[3] for p in points]
    peak = max(all_drops)
    peak_point = max(points, key=lambda p: p[3])
    column, row = int(peak_point[1] * SCALE), height - 1 - int(peak_point[2] * SCALE)
    for offset in range(-6, 7):
        for dy, dx in ((offset, 0), (0, offset)):
            r, c = row + dy, column + dx
            if 0 <= r < height and 0 <= c < width:
                body[r, c] = (255, 255, 255)

    title = f"{net}  WORST {peak:.1f} ({100 * peak / supply_mv:.1f}%) AT {peak_point[0]}"
    stamp(image, title, MARGIN, 12)

    bar_x = MARGIN + width + BAR_WIDTH
    for row in range(height):
        value = (height - 1 - row) / (height - 1)
        image[MARGIN + row, bar_x:bar_x + BAR_WIDTH] = colour(np.array([value]))[0]
    for value in np.linspace(0, limit, 5):
        row = MARGIN + height - 1 - int(value / limit * (height - 1))
        image[row, bar_x - 4:bar_x + BAR_WIDTH + 4] = (255, 255, 255)
        stamp(image, f"{value:.0f}", bar_x + BAR_WIDTH + 6, row - TEXT_HEIGHT // 2)
    budget = BUDGET_PCT / 100 * supply_mv
    if budget <= limit:
        row = MARGIN + height - 1 - int(budget / limit * (height - 1))
        image[row, bar_x - 8:bar_x + BAR_WIDTH + 8] = (255, 0, 255)
        stamp(image, f"{BUDGET_PCT:.0f}%", bar_x - 8, row + 3, (255, 0, 255), TEXT_HEIGHT - 2)
    stamp(image, "DROP, MILLIVOLTS", MARGIN, MARGIN + height + 10)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="sign-off's ir folder, with NET.voltage.csv and NET.log")
    parser.add_argument("out", type=Path, help="PNG to write")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the top's DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the bank's LEF")
    parser.add_argument("--master", default="pbm_bank")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, help="top of the colour scale in mV (default: the worst drop)")
    args = parser.parse_args()

    if kdb is None:
        print("ir_map: no klayout module, so the picture has no labels", file=sys.stderr)
    die, banks = read_layout(args.def_path, args.lef, args.master)
    drops = {}
    supplies = {}
    for net in args.nets:
        supplies[net] = supply_volts(args.ir / f"{net}.log")
        drops[net] = read_drops(args.ir / f"{net}.voltage.csv", supplies[net])
    supply_mv = 1000 * max(supplies.values())
    if supply_mv <= 0:
        sys.exit("ir_map: no supply voltage above zero")
    limit = args.limit or max(d for points in drops.values() for *_, d in points)
    panels = [panel(net, drops[net], die, banks, limit, supply_mv) for net in args.nets]
    write_png(args.out, np.concatenate(panels, axis=1))
    for net in args.nets:
        worst = max(drops[net], key=lambda p: p[3])
        print(f"ir_map: {net} worst {worst[3]:.2f} mV at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f})")
    print(f"ir_map: wrote {args.out}")


if __name__ == "__main__":
    main()
