#!/usr/bin/env python3
# =============================================================================
# handoff_ir.py
# Hand-off static IR drop report and map
# =============================================================================
import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import zlib
from pathlib import Path

DROP_TEXT = re.compile(
    r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) % \(at most (-?[0-9.]+(?:e[-+]?[0-9]+)?)\), ([0-9.]+(?:e[-+]?[0-9]+)?) mV(?: at (.*))?$")

# Map tiles across the die's width, and the text map's columns
MAP_COLUMNS = 64
TEXT_COLUMNS = 48
PIXELS_PER_TILE = 6


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(folder, odb):
    """The ir items of the sign-off run, which must have judged this database."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} does not read ({error})")
    if sha256(odb) not in report.get("inputs", {}).values():
        raise Failure(f"the sign-off run in {folder} judged another database than {odb}; "
                      f"run signoff on it first")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
        raise Failure(f"{path}: the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise Failure(f"{path}: item {item['name']} does not read: {item.get('text', '')[:120]}")
        pct, bar, mv, place = found.groups()
        drops[item["name"].split("/", 1)[1]] = {
            "pct": float(pct), "bar": float(bar), "mv": float(mv), "place": place or "-", "status": item["status"]}
    if set(drops) != {"VDD", "VSS"}:
        raise Failure(f"{path}: ir items for {sorted(drops)}, VDD and VSS expected")
    return report, check, drops


def read_voltages(path, net, supply):
    """Each node's drop in mV as (x, y, drop)."""
    nodes = []
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            for row in rows:
                volts = float(row["Voltage"])
                drop = (supply - volts) if net == "VDD" else volts
                nodes.append((float(row["X location"]), float(row["Y location"]), drop * 1e3))
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"{path} does not read ({error})")
    if not nodes:
        raise Failure(f"{path} holds no nodes")
    return nodes


def tile_map(nodes, columns):
    """Worst drop of each tile, as rows from the die's top edge down."""
    x_low = min(x for x, _, _ in nodes)
    x_high = max(x for x, _, _ in nodes)
    y_low = min(y for _, y, _ in nodes)
    y_high = max(y for _, y, _ in nodes)
    size = (x_high - x_low) / columns or 1.0
    rows = max(1, round((y_high - y_low) / size))
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in nodes:
        column = min(columns - 1, int((x - x_low) / size))
        row = min(rows - 1, int((y_high - y) / size))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return worst, (x_low, y_low, size)


def colour(fraction):
    """Blue at no drop through green and yellow to red at the limit."""
    if fraction is None:
        return (255, 255, 255)
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, grid, limit_mv):
    height = len(grid) * PIXELS_PER_TILE
    width = len(grid[0]) * PIXELS_PER_TILE
    raw = bytearray()
    for row in grid:
        line = bytearray()
        for value in row:
            rgb = colour(None if value is None else value / limit_mv)
            line += bytes(rgb) * PIXELS_PER_TILE
        for _ in range(PIXELS_PER_TILE):
            raw += b"\x00" + line

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 9))
    png += chunk(b"IEND", b"")
    path.write_bytes(png)


def write_map_csv(path, grid, origin):
    x_low, y_low, size = origin
    rows = len(grid)
    with open(path, "w", newline="") as handle:
        out = csv.writer(handle)
        out.writerow(["x_low_um", "y_low_um", "x_high_um", "y_high_um", "worst_drop_mv"])
        for row_index, row in enumerate(grid):
            y_high = y_low + (rows - row_index) * size
            for column, value in enumerate(row):
                if value is None:
                    continue
                x = x_low + column * size
                out.writerow([f"{x:.3f}", f"{y_high - size:.3f}", f"{x + size:.3f}", f"{y_high:.3f}", f"{value:.3f}"])


def text_map(nodes, limit_mv):
    """Tenths of the limit per tile, 0 to 9, and + above it."""
    grid, _ = tile_map(nodes, TEXT_COLUMNS)
    lines = []
    for row in grid:
        marks = []
        for value in row:
            if value is None:
                marks.append(" ")
            elif value > limit_mv:
                marks.append("+")
            else:
                marks.append(str(min(9, int(10 * value / limit_mv))))
        lines.append("  " + "".join(marks))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hand-off static IR drop report and map")
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off run")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        report, check, drops = read_signoff(args.signoff, args.odb)
        args.out.mkdir(parents=True, exist_ok=True)
        lines = [
            f"Static IR drop of {args.level}",
            "Generated by scripts/handoff_ir.py from the sign-off run's ir results",
            "Estimate: each SRAM draws the specification's 2.5 mW, because the SRAM's view is typical only "
            "and has no power.",
            "",
            f"{'Database':<12} {args.odb}",
            f"{'Sign-off':<12} {args.signoff / 'report.json'}, verdict {report.get('verdict')}",
        ]
        lines += [f"{'Note':<12} {note}" for note in check.get("notes", [])]
        lines += ["", f"{'Rail':<6} {'Drop (mV)':>10} {'Drop (%)':>9} {'Limit (%)':>10} {'Map (mV)':>9}  Worst node"]

        # The items round the drop to 0.1 mV, so the supply comes from the
        # check's unrounded figures.
        try:
            supply = check["figures"]["ir_drop_mv"]["value"] / check["figures"]["ir_drop_pct"]["value"] / 10
        except (KeyError, TypeError, ZeroDivisionError) as error:
            raise Failure(f"the ir check's figures do not give the supply ({error})")

        maps = {}
        for net in ("VDD", "VSS"):
            figures = drops[net]
            nodes = read_voltages(args.signoff / "ir" / f"{net}.voltage.csv", net, supply)
            worst = max(drop for _, _, drop in nodes)
            # The report rounds to 0.1 mV, so the nodes must agree to that.
            if abs(worst - figures["mv"]) > 0.06:
                raise Failure(f"{net}: the nodes' worst drop {worst:.3f} mV differs from sign-off's {figures['mv']} mV")
            limit_mv = figures["bar"] / 100 * supply * 1e3
            grid, origin = tile_map(nodes, MAP_COLUMNS)
            write_png(args.out / f"ir_{net}.png", grid, limit_mv)
            write_map_csv(args.out / f"ir_{net}.csv", grid, origin)
            maps[net] = (nodes, limit_mv, origin[2], len(nodes))
            lines.append(f"{net:<6} {figures['mv']:>10.2f} {figures['pct']:>9.3f} {figures['bar']:>10.2f} "
                         f"{worst:>9.3f}  {figures['place']}")

        lines += ["", f"Supply {supply:.3f} V. The limits are the level's share of the specification's 3% a rail."]
        for net, (nodes, limit_mv, size, count) in maps.items():
            lines += [
                "",
                f"{net} map: ir_{net}.png and ir_{net}.csv hold the worst drop of each {size:.2f} um tile over "
                f"{count} nodes, from blue (none) to red (the limit, {limit_mv:.2f} mV). Below, north is up and each "
                f"mark is the tile's drop in tenths of the limit.",
                "",
            ]
            lines += text_map(nodes, limit_mv)
        (args.out / "ir.txt").write_text("\n".join(lines) + "\n")
    except Failure as error:
        print(f"handoff_ir: FAILED: {error}")
        return 1
    print(f"handoff_ir: wrote {args.out / 'ir.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
