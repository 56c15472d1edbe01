# -----------------------------------------------------------------------------
# drop_map.py : PNG map of static drop from a sign-off voltage file
# -----------------------------------------------------------------------------

# Run as: python3 scripts/drop_map.py VOLTAGE_CSV NET SUPPLY_V LIMIT_PCT PNG
# VOLTAGE_CSV is sign-off's ir/NET.voltage.csv (instance, terminal, layer, x,
# y, voltage). Each 2.5 um square shows the worst pin in it: blue at no drop,
# through green and yellow to red at the limit; a square over the limit is
# white, and one without a pin black. A bar along the bottom shows the scale.
import csv
import struct
import sys
import zlib

SQUARE_UM = 2.5
SCALE = 3


def colour(fraction):
    # blue -> cyan -> green -> yellow -> red over 0..1
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]
    if fraction > 1.0:
        return (255, 255, 255)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V LIMIT_PCT PNG")
    path, net, supply, limit_pct, png = sys.argv[1:]
    supply = float(supply)
    limit = supply * float(limit_pct) / 100.0

    worst = {}
    x_max = y_max = 0.0
    pins = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map.py: unexpected header in {path}: {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = supply - volts if net != "VSS" else volts
            key = (int(x // SQUARE_UM), int(y // SQUARE_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
            x_max, y_max = max(x_max, x), max(y_max, y)
            pins += 1
    if pins == 0:
        sys.exit(f"drop_map.py: no pins in {path}")

    columns = int(x_max // SQUARE_UM) + 1
    lines = int(y_max // SQUARE_UM) + 1
    bar = 4
    width = columns * SCALE
    height = (lines + bar + 1) * SCALE
    rows = []
    for line in range(lines - 1, -1, -1):
        pixels = []
        for column in range(columns):
            drop = worst.get((column, line))
            pixels.extend((0, 0, 0) if drop is None else colour(drop / limit))
        row = [value for value in pixels for _ in range(1)]
        expanded = []
        for index in range(0, len(row), 3):
            expanded.extend(row[index:index + 3] * SCALE)
        rows.extend([expanded] * SCALE)
    rows.extend([[0] * (width * 3)] * SCALE)
    scale_row = []
    for pixel in range(width):
        scale_row.extend(colour(pixel / (width - 1)))
    rows.extend([scale_row] * (bar * SCALE))
    write_png(png, width, height, rows)

    peak = max(worst.values())
    print(f"{net}: {pins} pins, worst {peak * 1000:.1f} mV ({100 * peak / supply:.2f}%), "
          f"limit {limit * 1000:.1f} mV, map {png} ({width} x {height})")


if __name__ == "__main__":
    main()
