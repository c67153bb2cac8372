#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# The sign-off IR run writes one voltage per instance supply pin. The drop is
# the distance from the supply for VDD and from ground for VSS.
NOMINAL = 0.7          # V, the sign-off run's supply


def read_drops(path, rail):
    drops = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for row in reader:
            voltage = float(row["Voltage"])
            drop = NOMINAL - voltage if rail == "VDD" else voltage
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise ValueError(f"{path}: no voltages")
    return drops


def colour(fraction):
    # white through yellow and red to dark red
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        step = fraction / 0.5
        return (255, 255, int(255 * (1 - step)))
    step = (fraction - 0.5) / 0.5
    return (255 - int(115 * step), int(255 * (1 - step)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="IR drop map and worst instances from the sign-off voltages")
    parser.add_argument("voltages", help="the sign-off run's RAIL.voltage.csv")
    parser.add_argument("rail", choices=["VDD", "VSS"])
    parser.add_argument("--picture", help="PNG to write")
    parser.add_argument("--bin", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    try:
        drops = read_drops(args.voltages, args.rail)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir-map: FAIL ({error})")
        return 1

    worst = max(drop for _, _, _, drop in drops)
    mean = sum(drop for _, _, _, drop in drops) / len(drops)
    print(f"{args.rail}: {len(drops)} pins, worst drop {worst * 1000:.2f} mV ({worst / NOMINAL * 100:.3f}%), "
          f"mean {mean * 1000:.2f} mV")
    print(f"worst {args.worst} instances")
    print(f"  {'instance':48} {'x um':>8} {'y um':>8} {'drop mV':>8}")
    for name, x, y, drop in sorted(drops, key=lambda item: -item[3])[:args.worst]:
        print(f"  {name:48} {x:8.2f} {y:8.2f} {drop * 1000:8.2f}")

    # MAP
    if args.picture:
        width = int(max(x for _, x, _, _ in drops) / args.bin) + 1
        height = int(max(y for _, _, y, _ in drops) / args.bin) + 1
        cells = {}
        for _, x, y, drop in drops:
            key = (int(x / args.bin), int(y / args.bin))
            cells[key] = max(cells.get(key, 0.0), drop)
        pixels = [bytearray((235, 235, 235) * width) for _ in range(height)]
        for (column, row), drop in cells.items():
            red, green, blue = colour(drop / worst)
            line = pixels[height - 1 - row]
            line[3 * column:3 * column + 3] = bytes((red, green, blue))
        write_png(args.picture, width, height, pixels)
        print(f"map: {args.picture}, {width} x {height} pixels of {args.bin} um, white 0 mV to dark red "
              f"{worst * 1000:.2f} mV, grey without a supply pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
