import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path} is no PNG")
    position = 8
    chunks = []
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        chunks.append((kind, body))
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0

    # undo the scanline filters
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows, chunks


def write_png(path, width, height, channels, rows, chunks):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    output = [b"\x89PNG\r\n\x1a\n"]

    def chunk(kind, body):
        output.append(struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body)))

    for kind, body in chunks:
        if kind == b"IDAT":
            continue
        if kind == b"IEND":
            chunk(b"IDAT", zlib.compress(raw, 9))
        chunk(kind, body)
    open(path, "wb").write(b"".join(output))


# frames of FRAME_UM around each mark, in yellow, two pixels wide
FRAME_UM = 6.0
COLOUR = (255, 230, 0)

picture, marks_file = sys.argv[1], sys.argv[2]
lines = [line.split() for line in open(marks_file) if line.strip()]
if not lines or lines[0][0] != "die":
    sys.exit(f"{marks_file} does not begin with the die size")
die_width, die_height = float(lines[0][1]), float(lines[0][2])
marks = [(float(x), float(y)) for x, y in lines[1:]]
width, height, channels, rows, chunks = read_png(picture)
scale_x = width / die_width
scale_y = height / die_height


def paint(x, y):
    if 0 <= x < width and 0 <= y < height:
        rows[y][x * channels:x * channels + 3] = bytes(COLOUR)


for x_um, y_um in marks:
    left = int((x_um - FRAME_UM / 2) * scale_x)
    right = int((x_um + FRAME_UM / 2) * scale_x)
    top = int(height - (y_um + FRAME_UM / 2) * scale_y)
    bottom = int(height - (y_um - FRAME_UM / 2) * scale_y)
    for step in range(2):
        for x in range(left, right + 1):
            paint(x, top + step)
            paint(x, bottom - step)
        for y in range(top, bottom + 1):
            paint(left + step, y)
            paint(right - step, y)

write_png(picture, width, height, channels, rows, chunks)
print(f"picture marks {len(marks)}")
