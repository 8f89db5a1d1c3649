#!/usr/bin/env python3
"""Draw the placement picture of a nextpnr run as a small PNG.

Reads the SVG that nextpnr-ecp5 writes with --placed-svg. Each used bel is drawn
as a filled rectangle there; the picture shades every tile by the number of
used bels in it, and leaves the unused tiles light gray.
"""
import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([-\d.]+)" y="([-\d.]+)" width="([-\d.]+)" height="([-\d.]+)" '
                  r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"/>')
VIEW = re.compile(r'<svg viewBox="0 0 ([\d.]+) ([\d.]+)"')
USED_FILL = "#FF8080"
TILE_STROKE = "#808080"


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def render(svg_text, width):
    view = VIEW.search(svg_text)
    if not view:
        raise ValueError("no svg viewBox")
    view_width, view_height = float(view.group(1)), float(view.group(2))
    scale = width / view_width
    height = max(1, int(round(view_height * scale)))
    bels, boxes = [], []
    for match in RECT.finditer(svg_text):
        x, y, w, h = (float(match.group(index)) for index in range(1, 5))
        stroke, fill = match.group(5), match.group(6)
        if fill == USED_FILL:
            bels.append((x + w / 2, y + h / 2))
        elif stroke == TILE_STROKE and fill == "none" and w >= 10.0:
            boxes.append((x, y))
    if not boxes:
        raise ValueError("no tile rectangles found")

    # the switch boxes (the large tile rectangles) lie on a regular grid; every used bel counts for the grid cell it lies in
    def pitch(values):
        steps = [round(b - a, 1) for a, b in zip(values, values[1:])]
        return max(set(steps), key=steps.count) if steps else view_width
    xs = sorted({round(x, 1) for x, _ in boxes})
    ys = sorted({round(y, 1) for _, y in boxes})
    step_x, step_y = pitch(xs), pitch(ys)
    cells = {}
    for x, y in bels:
        key = (int((x - xs[0]) // step_x), int((y - ys[0]) // step_y))
        cells[key] = cells.get(key, 0) + 1
    tiles = {(int(round((x - xs[0]) / step_x)), int(round((y - ys[0]) / step_y))) for x, y in boxes}

    # full red at the 95th percentile of the occupied cells
    occupied = sorted(cells.values())
    full = occupied[int(0.95 * (len(occupied) - 1))] if occupied else 1
    rows = []
    for row in range(height):
        pixels = []
        cell_y = int((row / scale - ys[0]) // step_y)
        for column in range(width):
            key = (int((column / scale - xs[0]) // step_x), cell_y)
            value = cells.get(key, 0)
            if value:
                level = int(210 - 210 * min(1.0, value / full))
                pixels += [235, level, level]
            elif key in tiles:
                pixels += [228, 228, 228]
            else:
                pixels += [255, 255, 255]
        rows.append(pixels)
    used = len(bels)
    return width, height, rows, used


def selftest():
    tiles = "".join(f'<rect x="{10 + 50 * i}.5" y="{10 + 50 * j}.5" width="19.5" height="19.5" '
                    'stroke="#808080" fill="none"/>\n' for i in range(4) for j in range(3))
    bel = '<rect x="40.1" y="40.2" width="0.35" height="0.7" stroke="#FF3030" fill="#FF8080"/>\n'
    good = f'<svg viewBox="0 0 200 150.0" width="200">\n{tiles}{bel}</svg>'
    width, height, rows, used = render(good, 40)
    assert (width, height, used) == (40, 30, 1), (width, height, used)
    assert any(pixel[0] == 235 for pixel in [row[index:index + 3] for row in rows for index in range(0, 120, 3)])
    for bad in ("<svg></svg>", '<svg viewBox="0 0 200 150">' + bel + "</svg>"):
        try:
            render(bad, 40)
        except ValueError:
            continue
        sys.exit("FAIL: a picture without tiles was accepted")
    print("placement picture selftest: pass")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg", nargs="?")
    parser.add_argument("png", nargs="?")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if not args.svg or not args.png:
        parser.error("give the svg and png paths")
    try:
        text = open(args.svg, errors="replace").read()
        width, height, rows, used = render(text, args.width)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {args.svg}: {error}")
    if used == 0:
        sys.exit(f"FAIL: {args.svg}: no placed cell")
    write_png(args.png, width, height, rows)
    print(f"{args.png}: {width} x {height}, {used} placed bels")


if __name__ == "__main__":
    main()
