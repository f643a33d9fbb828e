#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

NOMINAL = {"VDD": 1.2, "VSS": 0.0}
LIMIT_PCT = 2.0


def read_voltages(path, nominal):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[5].strip() != "Voltage":
            raise ValueError(f"{path} is not a solver voltage file")
        for row in reader:
            if len(row) < 6:
                continue
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            points.append((x, y, abs(volts - nominal)))
    if not points:
        raise ValueError(f"{path} holds no voltage")
    return points


# Blue through green and yellow to red, then dark red past the limit.
def colour(fraction):
    if fraction > 1.0:
        return (128, 0, 0)
    stops = [(0.0, (0, 0, 160)), (0.35, (0, 170, 220)), (0.6, (60, 200, 60)),
             (0.8, (250, 220, 0)), (1.0, (230, 30, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(points, path, pixel_um, full_scale):
    x_low = min(p[0] for p in points)
    y_low = min(p[1] for p in points)
    width = int((max(p[0] for p in points) - x_low) / pixel_um) + 1
    height = int((max(p[1] for p in points) - y_low) / pixel_um) + 1
    worst = [-1.0] * (width * height)
    for x, y, drop in points:
        # rows run north to south in the image
        index = (height - 1 - int((y - y_low) / pixel_um)) * width + int((x - x_low) / pixel_um)
        worst[index] = max(worst[index], drop)
    pixels = bytearray()
    for drop in worst:
        pixels.extend((200, 200, 200) if drop < 0 else colour(drop / full_scale))
    write_png(path, pixels, width, height)
    return width, height


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of VDD and VSS over the core.")
    parser.add_argument("work", type=Path, help="folder with SESSION_NET.csv voltage files")
    parser.add_argument("out", type=Path, help="folder for the maps")
    parser.add_argument("--sessions", default="bist,shift")
    parser.add_argument("--pixel", type=float, default=8.0, help="pixel size in um")
    args = parser.parse_args()

    sessions = [name for name in args.sessions.split(",") if name]
    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for net, nominal in NOMINAL.items():
        # The worst session is the one with the largest single drop on this net.
        candidates = []
        for session in sessions:
            path = args.work / f"{session}_{net}.csv"
            try:
                points = read_voltages(path, nominal)
            except (OSError, ValueError) as error:
                print(f"drop_maps: {net} {session}: {error}", file=sys.stderr)
                failed = True
                continue
            candidates.append((max(p[2] for p in points), session, points))
        if not candidates:
            continue
        worst, session, points = max(candidates, key=lambda entry: entry[0])
        full_scale = LIMIT_PCT / 100 * NOMINAL["VDD"]
        path = args.out / f"drop_{net}.png"
        width, height = draw(points, path, args.pixel, full_scale)
        print(f"drop_maps: {path} {width} x {height} px at {args.pixel:g} um, {session}, worst "
              f"{1000 * worst:.1f} mV ({100 * worst / NOMINAL['VDD']:.2f}%), red at {1000 * full_scale:.0f} mV")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
