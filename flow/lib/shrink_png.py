# ======================================================================
# shrink_png.py       Box-filter downscale of a layout picture
# ======================================================================
# python3 flow/lib/shrink_png.py IN.png OUT.png FACTOR
#
# The viewer drops cells under three pixels a row, so a whole cluster is
# drawn at 4,000 pixels and reduced here for the README and run records.

import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is not a PNG")

    position = 8
    header = None
    stream = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            stream += body
        position += 12 + length

    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"shrink_png: {path} is not 8-bit RGB or RGBA without interlace")

    raw = zlib.decompress(stream)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = (left, up, corner)[distances.index(min(distances))]
                line[i] = (line[i] + nearest) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
width, height, channels, rows = read_png(source)
out_width = width // factor
out_height = height // factor

# Each output pixel takes the brightest of its block, so thin outlines stay.
out_rows = []
for y in range(out_height):
    line = bytearray(out_width * 3)
    for x in range(out_width):
        for c in range(3):
            line[3 * x + c] = max(rows[y * factor + dy][(x * factor + dx) * channels + c]
                                  for dy in range(factor) for dx in range(factor))
    out_rows.append(line)

write_png(target, out_width, out_height, out_rows)
print(f"shrink_png: {target} {out_width} x {out_height}")
