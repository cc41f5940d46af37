import struct
import sys
import zlib

# Picture of a net's static drop from sign-off's voltage report (ir/NET.voltage.csv):
# each instance pin is a dot coloured by its drop, from blue (none) to red
# (FULL_MV and over), two pixels a micron, with a scale bar along the bottom.
# A hardened block or SRAM has one pin in the report, its worst point, drawn
# as a larger dot.
# usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V FULL_MV OUT.png
path, net, supply, full_mv, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
scale = 2
points = []
with open(path) as report:
    header = report.readline().strip().split(",")
    if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        sys.exit(f"drop map: unexpected header in {path}: {header}")
    for line in report:
        fields = line.strip().split(",")
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            sys.exit(f"drop map: unparsed line in {path}: {line.strip()}")
        drop = (supply - volts) if net == "VDD" else volts
        macro = fields[0].startswith("u_slice") or "_ram" in fields[0]
        points.append((x, y, drop * 1000, 5 if macro else 1))
if not points:
    sys.exit(f"drop map: no voltage in {path}")

width = int(max(p[0] for p in points) * scale) + 4
height = int(max(p[1] for p in points) * scale) + 4
bar = 16
worst = [[-1.0] * width for _ in range(height)]
for x, y, drop, size in points:
    column, row = int(x * scale), height - 1 - int(y * scale)
    for dy in range(-size + 1, size + 1):
        for dx in range(-size + 1, size + 1):
            r, c = min(height - 1, max(0, row + dy)), min(width - 1, column + dx)
            worst[r][c] = max(worst[r][c], drop)


def colour(drop):
    share = max(0.0, min(1.0, drop / full_mv))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


rows = []
for r in range(height):
    line = bytearray([0])
    for c in range(width):
        line += bytes(colour(worst[r][c]) if worst[r][c] >= 0 else (24, 24, 24))
    rows.append(bytes(line))
for r in range(bar):
    line = bytearray([0])
    for c in range(width):
        line += bytes(colour(full_mv * c / (width - 1)) if r >= 4 else (255, 255, 255))
    rows.append(bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height + bar, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
with open(out, "wb") as image:
    image.write(png)
print(f"drop map: {net} {len(points)} pins, worst {max(p[2] for p in points):.1f} mV, scale 0 to {full_mv} mV, {out}")
