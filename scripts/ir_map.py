"""Static IR drop maps of the core rails from sign-off's voltage files, one PNG per workload and rail.

Each pixel shows the largest drop of the cell supply pins inside it. The worst pin, its drop and the
workload's power are read from the variant's report.json and held against the voltage file.
"""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

WORKLOADS = {"workload": "cbc_chip-workload", "shift": "cbc_chip-shift", "mbist": "cbc_chip-mbist"}
RAILS = ("VDD", "VSS")
SPECIFICATION_PCT = 2.0
POWER_FACTOR = 1.25

# five-by-seven glyphs for the labels
GLYPHS = {
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["####.", "....#", "....#", ".###.", "....#", "....#", "####."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
    ".": [".....", ".....", ".....", ".....", ".....", ".##..", ".##.."],
    " ": [".....", ".....", ".....", ".....", ".....", ".....", "....."],
    "D": ["####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."],
    "S": [".####", "#....", "#....", ".###.", "....#", "....#", "####."],
    "V": ["#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "W": ["#...#", "#...#", "#...#", "#.#.#", "#.#.#", "#.#.#", ".#.#."],
    "a": [".....", ".....", ".###.", "....#", ".####", "#...#", ".####"],
    "b": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "####."],
    "d": ["....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"],
    "f": ["..##.", ".#..#", ".#...", "###..", ".#...", ".#...", ".#..."],
    "h": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "i": ["..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."],
    "k": ["#....", "#....", "#..#.", "#.#..", "##...", "#.#..", "#..#."],
    "l": [".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#.#.#", "#.#.#"],
    "o": [".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."],
    "r": [".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."],
    "s": [".....", ".....", ".####", "#....", ".###.", "....#", "####."],
    "t": [".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."],
    "w": [".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."],
}

# colour scale from no drop (dark blue) to the map's worst drop (yellow)
SCALE = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY = (215, 215, 215)
INK = (20, 20, 20)


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.minimum(position.astype(int), len(SCALE) - 2)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[low + 1] * weight).astype(numpy.uint8)


def draw_text(image, text, left, top, size=2):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, line in enumerate(glyph):
            for column, mark in enumerate(line):
                if mark == "#":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    image[y:y + size, x:x + size] = INK


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def read_voltages(path):
    columns = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5), dtype=float)
    names = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(0,), dtype=str)
    if columns.ndim != 2 or len(columns) == 0 or numpy.isnan(columns).any():
        raise SystemExit(f"ir map: FAIL {path} holds no readable voltages")
    return names, columns[:, 0], columns[:, 1], columns[:, 2]


def supply_voltage(log):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"ir map: FAIL no supply voltage in {log}")
    return float(match.group(1))


def report_figures(report, rail):
    data = json.loads(report.read_text())
    power = data["figures"].get("power_mw")
    items = {item["name"]: item["text"] for item in data["checks"]["ir"]["items"]}
    text = items.get(f"drop/{rail}")
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text or "")
    if power is None or not match:
        raise SystemExit(f"ir map: FAIL {report} gives no power or no drop/{rail} line")
    percent, limit, millivolts, instance, x, y = match.groups()
    return power, float(percent), float(limit), float(millivolts), instance, float(x), float(y)


def draw(voltages, log, report, rail, workload, die, pixel, out):
    names, xs, ys, volts = read_voltages(voltages)
    supply = supply_voltage(log)
    drops = (supply - volts if supply > 0 else volts) * 1000.0
    power, percent, limit, millivolts, instance, worst_x, worst_y = report_figures(report, rail)

    # The voltage file against sign-off's own worst pin. Fill cells sit on the same rail segments as
    # the cells beside them, so the file's worst pin can be a filler at the same drop.
    worst = int(numpy.argmax(drops))
    named = numpy.flatnonzero(names == instance)
    if abs(drops[worst] - millivolts) > 0.01 or not len(named) or abs(drops[named].max() - drops[worst]) > 0.01:
        print(f"ir map: FAIL {workload} {rail} worst {drops[worst]:.3f} mV at {names[worst]} in {voltages}, "
              f"{millivolts} mV at {instance} in {report}")
        return False
    worst = int(named[numpy.argmax(drops[named])])

    # worst drop of each pixel
    side = int(numpy.ceil(die / pixel))
    columns = numpy.clip((xs / pixel).astype(int), 0, side - 1)
    rows = numpy.clip(((die - ys) / pixel).astype(int), 0, side - 1)
    grid = numpy.full((side, side), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops)

    heading = f"{rail} {workload} {power:.1f} mW"
    margin, title, legend = 8, 24, 40
    width = max(side, len(heading) * 12) + 2 * margin
    image = numpy.full((title + side + legend, width, 3), 255, dtype=numpy.uint8)
    field = numpy.where(grid[..., None] >= 0, colours(grid / millivolts), numpy.array(EMPTY, dtype=numpy.uint8))
    image[title:title + side, margin:margin + side] = field

    # cross on the worst pin
    row = title + rows[worst]
    column = margin + columns[worst]
    for offset in range(-5, 6):
        for y, x in ((row + offset, column), (row, column + offset)):
            if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                image[y, x] = (255, 255, 255)

    draw_text(image, heading, margin, 4)
    bar_top = title + side + 8
    bar = colours(numpy.linspace(0.0, 1.0, side))
    image[bar_top:bar_top + 10, margin:margin + side] = bar[None, :, :]
    draw_text(image, "0", margin, bar_top + 14)
    label = f"{millivolts:.2f} mV"
    draw_text(image, label, margin + side - len(label) * 12, bar_top + 14)
    write_png(out, image)

    scaled = percent * POWER_FACTOR
    print(f"ir map: {workload} {rail} power {power:.2f} mW, worst {millivolts:.2f} mV ({percent:.3f} %, limit {limit}) "
          f"at {instance} ({worst_x:.2f}, {worst_y:.2f}), at {POWER_FACTOR} times the power {scaled:.3f} % "
          f"against {SPECIFICATION_PCT} %, {out}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output with one folder per variant")
    parser.add_argument("--out", type=Path, required=True, help="folder for the PNGs")
    parser.add_argument("--prefix", default="ir", help="start of each PNG's name")
    parser.add_argument("--die", type=float, default=2278.0, help="die side in um")
    parser.add_argument("--pixel", type=float, default=10.0, help="pixel side in um")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    passed = True
    for workload, folder in WORKLOADS.items():
        variant = arguments.signoff / folder
        for rail in RAILS:
            voltages = variant / "ir" / f"{rail}.voltage.csv"
            log = variant / "ir" / f"{rail}.log"
            report = variant / "report.json"
            for needed in (voltages, log, report):
                if not needed.is_file():
                    print(f"ir map: FAIL {needed} is missing")
                    passed = False
                    break
            else:
                out = arguments.out / f"{arguments.prefix}-{workload}-{rail.lower()}.png"
                passed &= draw(voltages, log, report, rail, workload, arguments.die, arguments.pixel, out)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
