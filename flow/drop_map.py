# Colfax-L2C drop map picture

import os
import struct
import sys
import zlib

PIXEL_UM = 5.0
BAR_WIDTH = 18
MARGIN = 12
TITLE_HEIGHT = 40
LIMIT_BYTES = 200 * 1024

# Palette: 0 white, 1 black, 2 grey, 3 light grey, 4 over the limit, 5 onward the scale
WHITE, BLACK, GREY, LIGHT, OVER, SCALE = 0, 1, 2, 3, 4, 5
STEPS = 200
STOPS = [(0.0, (40, 40, 150)), (0.25, (30, 140, 220)), (0.5, (60, 180, 80)),
         (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00110 01000 10000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "m": "00000 00000 11010 10101 10101 10101 10101",
    "x": "00000 00000 10001 01010 00100 01010 10001", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "%": "11001 11010 00010 00100 01000 01011 10011", "-": "00000 00000 00000 11111 00000 00000 00000",
    "/": "00001 00010 00010 00100 01000 01000 10000", " ": "00000 00000 00000 00000 00000 00000 00000",
}


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (90, 90, 90), (215, 215, 215), (200, 0, 200)]
    for step in range(STEPS):
        share = step / (STEPS - 1)
        for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
            if low <= share <= high:
                mix = (share - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * mix) for a, b in zip(low_colour, high_colour)))
                break
    return colours


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette())))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: drop_map.py VOLTAGES.csv LAYOUT.txt NET SUPPLY_V SCALE LIMIT_MV OUT.png")
    voltages, layout, net, supply, scale, limit_mv, out = sys.argv[1:]
    supply, scale, limit_mv = float(supply), float(scale), float(limit_mv)

    # Read the outlines and feed points
    macros, feeds, die, core = [], [], None, None
    with open(layout) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("die", "core", "macro"):
                box = tuple(float(value) for value in fields[1:5])
                if fields[0] == "die":
                    die = box
                elif fields[0] == "core":
                    core = box
                else:
                    macros.append(box)
            elif fields and fields[0] == "feed" and fields[1] == net:
                feeds.append((float(fields[2]), float(fields[3])))
    if die is None or core is None:
        sys.exit(f"drop_map: no die or core outline in {layout}")

    # Bin the drop at every pin in the core, scaled to the checked power, by pixel
    # Pad cell pins are counted for the worst drop but not drawn.
    map_width = int((die[2] - die[0]) / PIXEL_UM) + 1
    map_height = int((die[3] - die[1]) / PIXEL_UM) + 1
    drop = [None] * (map_width * map_height)
    nodes = 0
    worst = 0.0
    with open(voltages) as handle:
        header = handle.readline().strip().split(",")
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected columns in {voltages}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            value = (supply - volts if supply > 0 else volts) * scale * 1000.0
            nodes += 1
            worst = max(worst, value)
            if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
                continue
            column = int((x - die[0]) / PIXEL_UM)
            row = map_height - 1 - int((y - die[1]) / PIXEL_UM)
            index = row * map_width + column
            drop[index] = value if drop[index] is None else max(drop[index], value)
    if nodes == 0:
        sys.exit(f"drop_map: no nodes in {voltages}")

    # Close the gaps between rows of pins by widening each pixel by three
    for _ in range(3):
        grown = list(drop)
        for row in range(map_height):
            for column in range(map_width):
                if drop[row * map_width + column] is not None:
                    continue
                near = [drop[r * map_width + c] for r in range(max(0, row - 1), min(map_height, row + 2))
                        for c in range(max(0, column - 1), min(map_width, column + 2))
                        if drop[r * map_width + c] is not None]
                if near:
                    grown[row * map_width + column] = max(near)
        drop = grown

    # Lay out the picture: title, map and scale bar
    width = MARGIN + map_width + MARGIN + BAR_WIDTH + 40
    height = TITLE_HEIGHT + map_height + MARGIN
    pixels = bytearray([WHITE]) * (width * height)
    top = TITLE_HEIGHT

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[y * width + x] = colour

    def colour_of(value):
        if value > limit_mv:
            return OVER
        return SCALE + min(STEPS - 1, max(0, int(value / limit_mv * (STEPS - 1) + 0.5)))

    def text(x, y, words, size=2):
        for character in words:
            rows = GLYPHS.get(character, GLYPHS[" "]).split()
            for row_index, bits in enumerate(rows):
                for bit_index, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(size):
                            for dx in range(size):
                                put(x + bit_index * size + dx, y + row_index * size + dy, BLACK)
            x += 6 * size

    def to_pixel(x, y):
        return MARGIN + int((x - die[0]) / PIXEL_UM), top + map_height - 1 - int((y - die[1]) / PIXEL_UM)

    def box(rect, colour, fill=None):
        x0, y1 = to_pixel(rect[0], rect[1])
        x1, y0 = to_pixel(rect[2], rect[3])
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill is not None:
                    put(x, y, fill)
                if x in (x0, x1) or y in (y0, y1):
                    put(x, y, colour)

    for row in range(map_height):
        for column in range(map_width):
            value = drop[row * map_width + column]
            if value is not None:
                put(MARGIN + column, top + row, colour_of(value))
    box(core, GREY)
    for rect in macros:
        box(rect, GREY, LIGHT)
    for x, y in feeds:
        px, py = to_pixel(x, y)
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                put(px + dx, py + dy, BLACK if max(abs(dx), abs(dy)) > 2 else WHITE)

    # Scale bar from 0 to the limit, with the colour above it on top
    bar_x = MARGIN + map_width + MARGIN
    for y in range(map_height):
        value = (1.0 - y / (map_height - 1)) * limit_mv
        for x in range(BAR_WIDTH):
            put(bar_x + x, top + y, colour_of(value))
    for x in range(BAR_WIDTH):
        for y in range(10):
            put(bar_x + x, top - 14 + y, OVER)
    text(bar_x - 8, top - 26, "mV", 1)
    for tick in range(5):
        y = top + round((1.0 - tick / 4) * (map_height - 1))
        text(bar_x + BAR_WIDTH + 3, y - 3, f"{limit_mv * tick / 4:g}", 1)

    text(MARGIN, 6, f"{net} DROP AT {scale:g}x POWER")
    text(MARGIN, 24, f"WORST {worst:.1f} mV, LIMIT {limit_mv:g} mV", 1)
    write_png(out, pixels, width, height)
    size = os.path.getsize(out)
    print(f"drop_map: {out}, {nodes} pins, worst {worst:.2f} mV, {size // 1024} kB")
    if size > LIMIT_BYTES:
        sys.exit(f"drop_map: {out} is over {LIMIT_BYTES // 1024} kB")


if __name__ == "__main__":
    main()
