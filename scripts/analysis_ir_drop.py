#!/usr/bin/env python3
"""End-to-end static drop at 1.25 times peak power, from the sign-off runs of both levels."""

import argparse
import hashlib
import json
import re
import sys
import zlib
import struct
from pathlib import Path

import numpy as np


class InputError(Exception):
    pass


# Sign-off outputs

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(folder, layout_files):
    path = Path(folder, "report.json")
    if not path.is_file():
        raise InputError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    for layout in layout_files:
        recorded = report.get("inputs", {}).get(layout)
        if recorded is None:
            raise InputError(f"{path} lists no input {layout}")
        present = sha256(layout)
        if recorded != present:
            raise InputError(f"{path} was run on another {layout} (sha256 {recorded[:12]}, "
                             f"the present file {present[:12]}): rerun the sign-off first")
    return report


ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


def drops_of(report, path):
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path}: no ir check")
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise InputError(f"{path}: item {item['name']} not understood: {item['text']}")
        drops[item["name"][5:]] = {
            "percent": float(match.group(1)), "level_limit": float(match.group(2)),
            "mv": float(match.group(3)), "at": match.group(4),
            "x": float(match.group(5)), "y": float(match.group(6)), "status": item["status"]}
    if not drops:
        raise InputError(f"{path}: the ir check has no drop items")
    return drops


SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V$")


def supply_of(log):
    if not log.is_file():
        raise InputError(f"no solver log {log}")
    for line in log.read_text().splitlines():
        match = SUPPLY.match(line.strip())
        if match:
            return float(match.group(1))
    raise InputError(f"{log}: no supply voltage line")


HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_voltages(path):
    """Instance names and x, y, volts of every supply pin; any line that is not six fields fails."""
    if not path.is_file():
        raise InputError(f"no voltage file {path}")
    names, rows = [], []
    with open(path) as stream:
        header = stream.readline().strip()
        if header != HEADER:
            raise InputError(f"{path}: header not understood: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}") from None
            names.append(fields[0].replace("\\", ""))
    if not rows:
        raise InputError(f"{path}: no voltages")
    return names, np.array(rows)


def die_of(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith(("COMPONENTS", "NETS")):
                break
    raise InputError(f"{def_path}: no DIEAREA")


# PNG drawing

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", " ": "00000 00000 00000 00000 00000 00000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "x": "00000 00000 10001 01010 00100 01010 10001",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "u": "00000 00000 10001 10001 10001 10011 01101", "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110", "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110", "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000", "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001", "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 01010 01010 00100 00100", "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001", "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
}

# colour ramp from no drop to the worst drop
RAMP = np.array([(20, 30, 120), (40, 110, 220), (40, 200, 160), (240, 220, 60), (200, 30, 30)], dtype=float)
EMPTY = (215, 215, 215)


def ramp(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(np.floor(position).astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def text(image, x, y, string, scale=2, colour=(0, 0, 0)):
    for character in string:
        if character not in GLYPHS:
            raise InputError(f"no glyph for '{character}'")
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale
    return x


def rectangle(image, left, top, right, bottom, colour, width=2):
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, title, die, points, drops_mv, worst):
    """Heat map of the drop over the die: each bin shows the worst pin in it, grey where no pin is."""
    left, bottom, right, top = die
    bin_um = max(max(right - left, top - bottom) / 300.0, 0.5)
    columns = int(np.ceil((right - left) / bin_um))
    rows = int(np.ceil((top - bottom) / bin_um))
    column = np.clip(((points[:, 0] - left) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((top - points[:, 1]) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (row, column), drops_mv)

    scale = max(1, 900 // columns)
    scale_max = float(drops_mv.max()) if drops_mv.max() > 0 else 1.0
    cells = np.where(grid[..., None] >= 0, ramp(grid / scale_max), np.array(EMPTY, dtype=np.uint8))
    cells = cells.repeat(scale, axis=0).repeat(scale, axis=1)

    margin, header, bar, labels = 24, 64, 24, 110
    height = header + cells.shape[0] + 2 * margin
    width = margin + cells.shape[1] + margin + bar + labels
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    x0, y0 = margin, header
    image[y0:y0 + cells.shape[0], x0:x0 + cells.shape[1]] = cells
    rectangle(image, x0 - 2, y0 - 2, x0 + cells.shape[1] + 2, y0 + cells.shape[0] + 2, (0, 0, 0))

    # worst pin
    wx = x0 + int((worst[0] - left) / bin_um * scale)
    wy = y0 + int((top - worst[1]) / bin_um * scale)
    for offset in range(-9, 10):
        for thick in (-1, 0, 1):
            for px, py in ((wx + offset, wy + thick), (wx + thick, wy + offset)):
                if 0 <= px < width and 0 <= py < height:
                    image[py, px] = (0, 0, 0) if abs(offset) > 3 else (255, 255, 255)

    text(image, margin, 12, title)
    text(image, margin, 38, f"DIE {right - left:.3f} x {top - bottom:.3f} um, GREY: NO PIN OF THE NET")

    # legend
    bx = x0 + cells.shape[1] + margin
    span = cells.shape[0]
    fractions = 1.0 - np.arange(span) / max(span - 1, 1)
    image[y0:y0 + span, bx:bx + bar] = ramp(fractions)[:, None, :]
    rectangle(image, bx - 1, y0 - 1, bx + bar + 1, y0 + span + 1, (0, 0, 0), width=1)
    for tick in range(5):
        value = scale_max * tick / 4
        ty = y0 + int((1 - tick / 4) * (span - 1))
        image[ty, bx + bar:bx + bar + 6] = (0, 0, 0)
        text(image, bx + bar + 10, min(max(ty - 7, 0), height - 15), f"{value:.2f}")
    text(image, bx, y0 - 22, "mV")
    write_png(path, image)
    return bin_um


# Figures

def end_to_end(top, tile, maps, factor):
    """Worst path of each top net. A top cell sees the top's drop alone, a tile's
    cell the top's drop at that tile's pins plus the tile's own from its pins."""
    table = []
    for net, tile_net in (("VDD_FAB", "VDD"), ("VDD_AON", None), ("VSS", "VSS")):
        names, _, drop_mv = maps[("fic_top", net)]
        is_tile = np.array([bool(re.fullmatch(r"u_tile_\d+", name)) for name in names])
        paths = []
        at_tiles = None
        if tile_net is None:
            paths.append((top[net]["worst_mv"], f"top cell {top[net]['at']}"))
        else:
            if is_tile.sum() != 8:
                raise InputError(f"fic_top {net}: {is_tile.sum()} tile pins in the voltage file, expected 8")
            tile_names = [name for name, flag in zip(names, is_tile) if flag]
            at_tiles = drop_mv[is_tile]
            worst = int(np.argmax(at_tiles))
            paths.append((float(at_tiles[worst]) + tile[tile_net]["worst_mv"],
                          f"{tile_names[worst]} pins, then {tile[tile_net]['at']} inside"))
            if (~is_tile).any():
                others = np.where(is_tile, -1.0, drop_mv)
                worst = int(np.argmax(others))
                paths.append((float(others[worst]), f"top cell {names[worst]}"))
        worst_mv, where = max(paths)
        table.append({
            "net": net, "top_mv": top[net]["worst_mv"],
            "top_at_tiles_mv": float(at_tiles.max()) if at_tiles is not None else None,
            "tile_net": tile_net, "tile_mv": tile[tile_net]["worst_mv"] if tile_net else None,
            "peak_mv": worst_mv, "path": where, "scaled_mv": worst_mv * factor,
            "bound_mv": (top[net]["worst_mv"] + (tile[tile_net]["worst_mv"] if tile_net else 0.0)) * factor})
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--factor", type=float, default=1.25, help="power over the peak workload")
    parser.add_argument("--limit-percent", type=float, default=3.0, help="of the supply, end to end")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        levels = {}
        for level, folder, layout in (("fic_tile", arguments.tile_signoff, arguments.tile_def),
                                      ("fic_top", arguments.top_signoff, arguments.top_def)):
            report = read_report(folder, [layout])
            drops = drops_of(report, Path(folder, "report.json"))
            levels[level] = {"folder": Path(folder), "def": layout, "drops": drops,
                             "sha": report["inputs"][layout][:12]}

        for needed, level in (("VDD", "fic_tile"), ("VSS", "fic_tile"), ("VDD_FAB", "fic_top"),
                              ("VDD_AON", "fic_top"), ("VSS", "fic_top")):
            if needed not in levels[level]["drops"]:
                raise InputError(f"{level}: sign-off gives no drop of {needed}")

        supplies = {supply_of(levels[level]["folder"] / "ir" / f"{net}.log")
                    for level, net in (("fic_tile", "VDD"), ("fic_top", "VDD_FAB"), ("fic_top", "VDD_AON"))}
        if len(supplies) != 1:
            raise InputError(f"the levels' supplies differ: {sorted(supplies)} V")
        supply = supplies.pop()

        # every pin's drop, from the voltage files
        maps = {}
        for level in levels:
            for net in levels[level]["drops"]:
                names, rows = read_voltages(levels[level]["folder"] / "ir" / f"{net}.voltage.csv")
                ground = net == "VSS"
                drop_mv = (rows[:, 2] if ground else supply - rows[:, 2]) * 1000.0
                reported = levels[level]["drops"][net]["mv"]
                # the report rounds to three digits
                if abs(drop_mv.max() - reported) > max(0.006 * reported, 0.01):
                    raise InputError(f"{level} {net}: the voltage file's worst drop {drop_mv.max():.3f} mV "
                                     f"is not the report's {reported} mV")
                maps[(level, net)] = (names, rows, drop_mv)
                levels[level]["drops"][net]["worst_mv"] = float(drop_mv.max())

        top, tile = levels["fic_top"]["drops"], levels["fic_tile"]["drops"]
        table = end_to_end(top, tile, maps, arguments.factor)
    except (InputError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"IR DROP ERROR: {error}")
        return 1

    limit_mv = arguments.limit_percent / 100 * supply * 1000

    def percent(mv):
        return 100 * mv / (supply * 1000)

    # pictures of each level's worst net
    pictures = []
    try:
        for level in ("fic_tile", "fic_top"):
            drops = levels[level]["drops"]
            net = max(drops, key=lambda name: drops[name]["percent"])
            names, rows, drop_mv = maps[(level, net)]
            worst = rows[int(np.argmax(drop_mv))]
            picture = out / f"ir_{level}_{net}.png"
            bin_um = draw_map(picture, f"{level.upper()} {net} STATIC DROP, PEAK WORKLOAD",
                              die_of(levels[level]["def"]), rows, drop_mv, worst)
            pictures.append((level, net, picture.name, len(rows), bin_um, float(drop_mv.max())))
    except (InputError, OSError) as error:
        print(f"IR DROP ERROR: {error}")
        return 1

    # record tables
    lines = [f"layout: fic_tile final.def sha256 {levels['fic_tile']['sha']}, "
             f"fic_top final.def sha256 {levels['fic_top']['sha']}",
             f"supply {supply:.2f} V, limit {arguments.limit_percent:g}% = {limit_mv:.1f} mV end to end "
             f"at {arguments.factor:g} times the peak power", ""]
    rule = "======== ========= ========= ======== =========== ============ ======== ======"
    lines += [rule,
              "net      top worst top at    tile     end to end  x " + f"{arguments.factor:<10g}" + " margin   result",
              "         mV        tiles mV  mV       at peak mV  mV (%)       mV",
              rule]
    failed = False
    for row in table:
        passed = row["scaled_mv"] <= limit_mv
        failed |= not passed
        lines.append(f"{row['net']:<8} {row['top_mv']:<9.2f} "
                     f"{(format(row['top_at_tiles_mv'], '.2f') if row['top_at_tiles_mv'] is not None else '-'):<9} "
                     f"{(format(row['tile_mv'], '.2f') if row['tile_mv'] is not None else '-'):<8} "
                     f"{row['peak_mv']:<11.2f} {row['scaled_mv']:.2f} ({percent(row['scaled_mv']):.2f}) "
                     f"{limit_mv - row['scaled_mv']:<8.2f} {'pass' if passed else 'FAIL'}")
    lines += [rule, ""]
    lines.append("worst path of each net:")
    for row in table:
        lines.append(f"  {row['net']}: {row['path']}; worst top plus worst tile x {arguments.factor:g} "
                     f"= {row['bound_mv']:.2f} mV ({percent(row['bound_mv']):.2f}%)")
    lines.append("")
    lines.append("sign-off drops read:")
    for level in ("fic_top", "fic_tile"):
        for net, drop in levels[level]["drops"].items():
            lines.append(f"  {level} {net}: {drop['percent']:g}% = {drop['mv']:g} mV at {drop['at']} "
                         f"({drop['x']:g}, {drop['y']:g}), level limit {drop['level_limit']:g}%")
    lines.append("")
    lines.append("maps:")
    for level, net, name, count, bin_um, worst_mv in pictures:
        lines.append(f"  {name}: {count} pins in {bin_um:.2f} um bins, scale 0 to {worst_mv:.2f} mV")
    Path(out, "figures.rst").write_text("\n".join(lines) + "\n")
    Path(out, "figures.json").write_text(json.dumps({"supply_v": supply, "limit_mv": limit_mv, "nets": table,
                                                     "pictures": [p[2] for p in pictures]}, indent=1) + "\n")
    print("\n".join(lines))
    print("IR DROP " + ("FAIL" if failed else "PASS") + f": end to end at {arguments.factor:g} times peak power")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
