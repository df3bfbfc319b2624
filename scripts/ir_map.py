"""Heat map of the static drop, from the node table that ir_drop.tcl writes.

usage: ir_map.py NODES.csv MAP.png TITLE
"""

import struct
import sys
import zlib

import numpy

BIN_UM = 8.0
ZOOM = 3
LEGEND_HEIGHT = 44
EMPTY = (64, 64, 64)
INK = (255, 255, 255)

# 5 x 7 glyphs, one string a row
GLYPHS = {
    " ": ["00000"] * 7,
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

# blue through green and yellow to red
COLOURS = numpy.array([
    [48, 18, 59], [65, 105, 225], [29, 190, 200], [60, 200, 90],
    [240, 220, 40], [245, 130, 30], [200, 20, 20],
], dtype=float)


def colour(fractions):
    position = numpy.clip(fractions, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1.0 - weight) + COLOURS[high] * weight).astype(numpy.uint8)


def write_text(image, text, left, top, scale=2):
    for character in text:
        if character not in GLYPHS:
            raise ValueError(f"no glyph for {character!r}")
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = INK
        left += 6 * scale
    return left


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Software\x00scripts/ir_map.py"))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    nodes, picture, title = sys.argv[1:]

    with open(nodes) as stream:
        header = stream.readline().strip().split(",")
        if header[3:] != ["x_um", "y_um", "voltage_v", "drop_mv"]:
            sys.exit(f"{nodes}: unexpected header {header}")
        table = numpy.loadtxt(stream, delimiter=",", usecols=(3, 4, 6), ndmin=2)
    if len(table) == 0:
        sys.exit(f"{nodes}: no nodes")
    x, y, drop = table[:, 0], table[:, 1], table[:, 2]

    # worst node of each bin, north up
    columns = int(numpy.ceil((x.max() - x.min()) / BIN_UM)) + 1
    rows = int(numpy.ceil((y.max() - y.min()) / BIN_UM)) + 1
    column = ((x - x.min()) / BIN_UM).astype(int)
    row = rows - 1 - ((y - y.min()) / BIN_UM).astype(int)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drop)

    top = drop.max() if drop.max() > 0 else 1.0
    image = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
    image[:] = EMPTY
    filled = worst >= 0
    image[filled] = colour(worst[filled] / top)
    image = image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)

    # legend: title, scale bar from 0 to the worst drop
    width = image.shape[1]
    legend = numpy.zeros((LEGEND_HEIGHT, width, 3), dtype=numpy.uint8)
    left = write_text(legend, title, 8, 8)
    left = write_text(legend, "  0 mV ", left, 8)
    bar = min(400, max(100, width - left - 200))
    legend[8:22, left:left + bar] = colour(numpy.linspace(0.0, 1.0, bar))[None, :, :]
    write_text(legend, f" {top:.2f} mV", left + bar, 8)
    worst_node = int(drop.argmax())
    write_text(legend, f"worst {top:.2f} mV at {x[worst_node]:.1f}, {y[worst_node]:.1f} um, bins of {BIN_UM:.0f} um", 8, 26, 2)
    write_png(picture, numpy.concatenate([image, legend]))
    print(f"{picture}: {len(drop)} nodes, worst {top:.2f} mV at {x[worst_node]:.1f} {y[worst_node]:.1f} um")


main()
