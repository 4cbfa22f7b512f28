#!/usr/bin/env python3
"""Static drop map"""
import argparse
import csv
import struct
import sys
import zlib


def colour(share):
    # blue through green and yellow to red, and white past the limit
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 80)), (0.66, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a supply net's static drop from a voltage file")
    parser.add_argument("voltage_csv", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its rise")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent drawn red")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    args = parser.parse_args()

    # Read the worst drop in each bin
    columns = int(args.width / args.bin) + 1
    rows = int(args.height / args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.voltage_csv) as stream:
        reader = csv.DictReader(stream)
        for record in reader:
            volts = float(record["Voltage"])
            drop = volts if args.ground else args.supply - volts
            column = int(float(record["X location"]) / args.bin)
            row = int(float(record["Y location"]) / args.bin)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"ir_map: point outside the die at line {reader.line_num}")
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        sys.exit("ir_map: no points in " + args.voltage_csv)

    # Draw north up, empty bins grey
    limit_volts = args.limit / 100 * args.supply
    pixels = []
    for row in reversed(worst):
        pixels.append([(90, 90, 90) if drop is None else colour(drop / limit_volts) for drop in row])
    write_png(args.png, pixels, columns, rows)
    peak = max(drop for row in worst for drop in row if drop is not None)
    print(f"ir_map: {count} points, worst drop {peak * 1e3:.2f} mV ({peak / args.supply * 100:.3f}%), wrote {args.png}")


if __name__ == "__main__":
    main()
