# Map pictures as PNG

import struct
import zlib

# Digits and signs, 3 x 5 pixels, rows from the top
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "%": ["101", "001", "010", "100", "101"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    " ": ["000", "000", "000", "000", "000"],
}

# Colour ramp: blue, green, yellow at 70%, red at 100% and above
RAMP = [(0.0, (20, 30, 120)), (0.35, (30, 140, 200)), (0.55, (40, 170, 70)),
        (0.7, (240, 220, 40)), (0.85, (245, 130, 30)), (1.0, (200, 20, 20))]


def ramp(value):
    if value <= RAMP[0][0]:
        return RAMP[0][1]
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height, colour=(255, 255, 255)):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x1 <= x0:
            return
        line = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + len(line)] = line

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, colour=(0, 0, 0), scale=2):
        for character in string:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 4 * scale

    def colour_bar(self, x, y, width, height, top, ticks, labels=None):
        for column in range(width):
            self.fill(x + column, y, x + column + 1, y + height, ramp(top * column / (width - 1)))
        self.outline(x, y, x + width, y + height, (0, 0, 0))
        for index, tick in enumerate(ticks):
            position = x + round(tick / top * (width - 1))
            self.fill(position, y + height, position + 1, y + height + 4, (0, 0, 0))
            label = labels[index] if labels else f"{tick * 100:.0f}%"
            self.text(position - 4 * len(label), y + height + 6, label)

    def write(self, path):
        raw = bytearray()
        stride = 3 * self.width
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", header))
            stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            stream.write(chunk(b"IEND", b""))
