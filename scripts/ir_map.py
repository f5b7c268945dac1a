#!/usr/bin/env python3
"""Static IR drop map of one supply net as a small PNG.

Usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUT_PNG [--ground] [--die W H]

VOLTAGE_CSV is a per-pin voltage file with a header naming the x and y
location (um) and the voltage (V) columns, as OpenROAD's analyze_power_grid
and sign-off's ir step write them. Each pixel is the worst drop of the pins
in it, from white (no drop) through yellow and red to black (the worst pin);
pixels with no pin take the nearest pin's value, up to 40 um away (grey beyond).
The drop is SUPPLY_VOLTS minus the voltage, or the voltage itself with
--ground. The script prints the worst drop and fails on a file that it
cannot read, that has no such columns, an unparsed row or no rows.
"""
import argparse
import csv
import struct
import sys
import zlib

PIXEL_UM = 1.0
FILL_PASSES = 40


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for wanted in names:
        for index, name in enumerate(lowered):
            if name == wanted:
                return index
    raise ValueError(f"no column named {' or '.join(names)} in {header}")


def read_points(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise ValueError("empty file")
        x_col = column(header, "x location", "x", "x_um")
        y_col = column(header, "y location", "y", "y_um")
        v_col = column(header, "voltage", "v", "volts")
        points = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
            except (IndexError, ValueError):
                raise ValueError(f"line {number} cannot be read: {row}")
    if not points:
        raise ValueError("no rows")
    return points


def colour(fraction):
    # white -> yellow -> red -> black
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 1 / 3:
        t = fraction * 3
        return (255, 255, round(255 * (1 - t)))
    if fraction < 2 / 3:
        t = (fraction - 1 / 3) * 3
        return (255, round(255 * (1 - t)), 0)
    t = (fraction - 2 / 3) * 3
    return (round(255 * (1 - t)), 0, 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("supply", type=float)
    parser.add_argument("png")
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--die", nargs=2, type=float, metavar=("W", "H"))
    args = parser.parse_args()

    try:
        points = read_points(args.csv)
    except (OSError, ValueError, StopIteration) as error:
        print(f"ir_map: FAIL {args.csv}: {error}")
        return 1

    drops = [(x, y, v if args.ground else args.supply - v) for x, y, v in points]
    worst = max(drop for _, _, drop in drops)
    width_um = args.die[0] if args.die else max(x for x, _, _ in drops)
    height_um = args.die[1] if args.die else max(y for _, y, _ in drops)
    width = int(width_um / PIXEL_UM) + 1
    height = int(height_um / PIXEL_UM) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        col = min(int(x / PIXEL_UM), width - 1)
        row = height - 1 - min(int(y / PIXEL_UM), height - 1)
        if grid[row][col] is None or drop > grid[row][col]:
            grid[row][col] = drop
    # Pixels between pins take the value of the nearest filled pixel, by
    # growing the filled area one pixel a pass (at most FILL_PASSES).
    for _ in range(FILL_PASSES):
        empty = [(r, c) for r in range(height) for c in range(width) if grid[r][c] is None]
        if not empty:
            break
        updates = []
        for r, c in empty:
            near = [grid[r + dr][c + dc] for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1))
                    if 0 <= r + dr < height and 0 <= c + dc < width and grid[r + dr][c + dc] is not None]
            if near:
                updates.append((r, c, max(near)))
        for r, c, value in updates:
            grid[r][c] = value
    scale = worst if worst > 0 else 1.0
    pixels = [[(224, 224, 224) if cell is None else colour(cell / scale) for cell in row] for row in grid]
    write_png(args.png, width, height, pixels)
    where = max(drops, key=lambda point: point[2])
    print(f"ir_map: {len(drops)} pins, worst drop {1000 * worst:.1f} mV "
          f"({100 * worst / args.supply:.2f}%) at ({where[0]:.1f}, {where[1]:.1f}) um -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
