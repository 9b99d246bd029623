#!/usr/bin/env python3
# ============================================================================
# ir_report.py - static IR drop per rail from sign-off's results
# ============================================================================
"""Usage: ir_report.py [-o DIR] [--map LEVEL] LEVEL=RUN_FOLDER ...

RUN_FOLDER is a sign-off run folder (build/signoff/NAME) holding ir/ and
report.json. The rails of each level are fixed below; a missing rail file
fails. Drops at 1.25 times the workload's power are scaled from the run,
which is exact for a resistive grid fed from fixed supplies at constant
currents, and are marked as scaled.
"""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy

RAILS = {"freight_lsq": ("VDD", "VDD_SW", "VSS"), "lsq_bank": ("VDD", "VSS")}
GROUND_RAILS = ("VSS",)
PEAK_SCALE = 1.25
PIXELS_PER_UM = 2


# ============================================================================
# Sign-off outputs
# ============================================================================

def read_log(path):
    """The IR report block that the solver prints."""
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^(Total power|Supply voltage|Worstcase voltage|Worstcase IR drop|Percentage drop)"
                             r"\s*:\s*([-0-9.e+]+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = {"Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"} - set(figures)
    if missing:
        raise SystemExit(f"ir_report: {path} has no {', '.join(sorted(missing))}")
    return figures


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"ir_report: {path} has the header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise SystemExit(f"ir_report: {path} line {number} has {len(row)} fields")
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        raise SystemExit(f"ir_report: {path} has no pins")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_signoff(folder):
    """The ir check's items and the power total of report.json, where present."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"ir_report: no {path}")
    with open(path) as report:
        checks = json.load(report).get("checks", {})
    items = {}
    for item in checks.get("ir", {}).get("items", []):
        items[item["name"]] = (item["status"], item["text"])
    power = None
    for item in checks.get("power", {}).get("items", []):
        if item["name"] == "total":
            power = item["text"]
    return checks.get("ir", {}).get("status"), items, power


# ============================================================================
# Voltage map
# ============================================================================

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "-": "000000111000000",
}


def draw_text(image, text, left, top, scale=2, color=(0, 0, 0)):
    for index, character in enumerate(text):
        bits = GLYPHS.get(character, GLYPHS[" "])
        for row in range(5):
            for column in range(3):
                if bits[row * 3 + column] == "1":
                    y = top + row * scale
                    x = left + (index * 4 + column) * scale
                    image[y:y + scale, x:x + scale] = color


def ramp(values):
    """Blue (no drop) through green and yellow to red (worst drop)."""
    stops = numpy.array([[48, 18, 140], [33, 145, 140], [94, 201, 98], [253, 231, 37], [220, 40, 30]], float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def voltage_map(path, xs, ys, drops, width_um, height_um, worst_mv):
    # Worst drop in each square micron, holes between pins filled from
    # their neighbours, then drawn at PIXELS_PER_UM.
    width = int(numpy.ceil(width_um)) + 1
    height = int(numpy.ceil(height_um)) + 1
    cells = numpy.full((height, width), -1.0)
    columns = numpy.clip(xs.astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - ys.astype(int), 0, height - 1)
    numpy.maximum.at(cells, (rows, columns), drops)
    padded = numpy.pad(cells, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    cells = numpy.where(cells >= 0, cells, neighbours)
    worst = cells.repeat(PIXELS_PER_UM, axis=0).repeat(PIXELS_PER_UM, axis=1)
    height, width = worst.shape

    bar = 24
    margin = 60
    image = numpy.full((height + 2 * 8, width + bar + margin, 3), 255, numpy.uint8)
    plot = image[8:8 + height, :width]
    plot[:] = (200, 200, 200)
    scale = worst_mv if worst_mv > 0 else 1.0
    filled = worst >= 0
    plot[filled] = ramp(worst[filled] / scale)

    # Scale bar, worst drop at the top
    levels = numpy.linspace(1, 0, height)[:, None].repeat(bar - 8, axis=1)
    image[8:8 + height, width + 8:width + bar] = ramp(levels)
    draw_text(image, f"{worst_mv:.1f}mV", width + bar + 4, 8)
    draw_text(image, "0mV", width + bar + 4, 8 + height - 10)
    write_png(path, image)


# ============================================================================
# Report
# ============================================================================

def level_report(level, folder, out_dir, draw):
    ir_dir = os.path.join(folder, "ir")
    status, items, power = read_signoff(folder)
    rows = []
    supply = None
    for rail in RAILS[level]:
        for suffix in ("voltage.csv", "log"):
            if not os.path.isfile(os.path.join(ir_dir, f"{rail}.{suffix}")):
                raise SystemExit(f"ir_report: FAIL no {rail}.{suffix} in {ir_dir}")
        figures = read_log(os.path.join(ir_dir, f"{rail}.log"))
        if rail not in GROUND_RAILS:
            supply = figures["Supply voltage"]
        rows.append((rail, figures))
    if supply is None or supply <= 0:
        raise SystemExit(f"ir_report: FAIL no supply voltage among the rails of {level}")

    results = []
    for rail, figures in rows:
        names, xs, ys, volts = read_voltages(os.path.join(ir_dir, f"{rail}.voltage.csv"))
        ground = rail in GROUND_RAILS
        drops = volts - figures["Supply voltage"] if ground else figures["Supply voltage"] - volts
        worst = int(numpy.argmax(drops))
        worst_mv = drops[worst] * 1000
        percent = drops[worst] / supply * 100

        # The solver's own report must agree with its pin table.
        if abs(worst_mv - figures["Worstcase IR drop"] * 1000) > max(0.01, 0.01 * worst_mv):
            raise SystemExit(f"ir_report: FAIL {level} {rail}: pins give {worst_mv:.3f} mV, "
                             f"the report {figures['Worstcase IR drop'] * 1000:.3f} mV")
        item = items.get(f"drop/{rail}")
        limit = re.search(r"at most ([0-9.]+)", item[1]).group(1) if item else None
        results.append({
            "level": level, "rail": rail, "power_mw": figures["Total power"] * 1000, "pins": len(volts),
            "worst_mv": worst_mv, "worst_pct": percent, "instance": names[worst],
            "at": (xs[worst], ys[worst]), "limit_pct": limit, "status": item[0] if item else "none",
            "scaled_pct": percent * PEAK_SCALE,
        })
        if draw:
            width = max(xs.max(), 1.0)
            height = max(ys.max(), 1.0)
            path = os.path.join(out_dir, f"{level}_{rail}_ir.png")
            voltage_map(path, xs, ys, numpy.clip(drops, 0, None) * 1000, width, height, worst_mv)
            results[-1]["map"] = path
    return status, power, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--out", default="build/ir_report")
    parser.add_argument("--map", action="append", default=[], help="levels to draw (default freight_lsq)")
    parser.add_argument("runs", nargs="+", help="LEVEL=RUN_FOLDER")
    arguments = parser.parse_args()
    draw = set(arguments.map or ["freight_lsq"])
    os.makedirs(arguments.out, exist_ok=True)

    lines = []
    for run in arguments.runs:
        level, _, folder = run.partition("=")
        if level not in RAILS or not folder:
            raise SystemExit(f"ir_report: give LEVEL=RUN_FOLDER with LEVEL one of {', '.join(RAILS)}")
        if not os.path.isdir(os.path.join(folder, "ir")):
            raise SystemExit(f"ir_report: FAIL no ir folder in {folder}")
        status, power, results = level_report(level, folder, arguments.out, level in draw)
        lines.append(f"{level}: sign-off run {os.path.abspath(folder)}, ir check {status}; power: {power}")
        for result in results:
            x, y = result["at"]
            lines.append(
                f"  {result['rail']:<7} {result['power_mw']:7.2f} mW {result['pins']:7d} pins  "
                f"worst {result['worst_mv']:6.2f} mV {result['worst_pct']:5.2f} %  "
                f"x1.25 scaled {result['scaled_pct']:5.2f} %  limit {result['limit_pct'] or '-'} %  "
                f"{result['status']:<5} at {result['instance']} ({x:.3f} {y:.3f})"
                + (f"  map {result['map']}" if "map" in result else ""))
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(arguments.out, "ir_report.txt"), "w") as report:
        report.write("# written by scripts/ir_report.py\n" + text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
