#!/usr/bin/env python3
"""Static IR drop map of savannah_ser at 1.25 times the workload's power.

Sign-off's own voltage files give the drop at the workload's power. Static drop is linear in
the current, so every drop is scaled by 1.25 and held to 3% of the 0.7 V supply.
"""

import argparse
import csv
import glob
import os
import struct
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCALE = 1.25
LIMIT_PCT = 3.0
BIN_UM = 1.0
PIXELS_PER_BIN = 4


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


def read_net(path, supply, powered):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = (supply - volts) if powered else volts
            points.append((float(row["X location"]), float(row["Y location"]), SCALE * drop))
    return points


def colour(fraction):
    """Blue through green and yellow to red, from no drop to the limit; white beyond it."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", default=os.path.join(ROOT, "build/signoff/savannah_ser/ir"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/savannah_ser/reports/ir_map_1p25"))
    parser.add_argument("--supply", type=float, default=0.7)
    options = parser.parse_args()

    files = {os.path.basename(path)[:-len(".voltage.csv")]: path
             for path in sorted(glob.glob(os.path.join(options.ir, "*.voltage.csv")))}
    for net in ("VDD", "VSS"):
        if net not in files:
            fail(f"no {net}.voltage.csv in {options.ir}; run sign-off's ir check first")
    limit = options.supply * LIMIT_PCT / 100
    nets = {net: read_net(path, options.supply, net != "VSS") for net, path in files.items()}
    for net, points in nets.items():
        if not points:
            fail(f"{files[net]} holds no voltages")

    # One map a net, each 1 um bin the worst drop of the pins in it
    columns = int(max(x for points in nets.values() for x, _, _ in points) / BIN_UM) + 1
    rows = int(max(y for points in nets.values() for _, y, _ in points) / BIN_UM) + 1
    width = columns * PIXELS_PER_BIN
    height = rows * PIXELS_PER_BIN
    os.makedirs(os.path.dirname(options.out), exist_ok=True)
    lines = []
    maps = []
    worst_pct = 0.0
    for net, points in sorted(nets.items()):
        pixels = [[(40, 40, 40)] * width for _ in range(height)]
        worst = {}
        for x, y, drop in points:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
        for (column, row), drop in worst.items():
            left = column * PIXELS_PER_BIN
            top = (rows - 1 - row) * PIXELS_PER_BIN
            for line in range(top, top + PIXELS_PER_BIN):
                pixels[line][left:left + PIXELS_PER_BIN] = [colour(drop / limit)] * PIXELS_PER_BIN
        path = f"{options.out}_{net}.png"
        write_png(path, width, height, pixels)
        maps.append(path)
        peak_x, peak_y, peak = max(points, key=lambda point: point[2])
        mean = sum(drop for _, _, drop in points) / len(points)
        pct = 100 * peak / options.supply
        worst_pct = max(worst_pct, pct)
        lines.append(f"{net}: worst {1e3 * peak:.2f} mV ({pct:.2f}% of {options.supply} V) at ({peak_x:.1f}, {peak_y:.1f}) um, "
                     f"mean {1e3 * mean:.2f} mV over {len(points)} pins")

    verdict = "PASS" if worst_pct <= LIMIT_PCT else "FAIL"
    lines.insert(0, f"Static IR drop at {SCALE} times the workload's power, from {options.ir}")
    lines.append(f"Maps {', '.join(maps)}: grey where no pin lies, blue for no drop, "
                 f"red at {1e3 * limit:.1f} mV ({LIMIT_PCT}% of {options.supply} V), white beyond")
    lines.append(f"IR MAP {verdict}: worst {worst_pct:.2f}% against {LIMIT_PCT}%")
    with open(options.out + ".txt", "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
