import argparse
import os
import struct
import subprocess
import tempfile
import zlib
from pathlib import Path

COLOURS = {"macro": (120, 120, 200), "cell": (230, 150, 60), "buffer": (200, 40, 40), "fill": (235, 235, 235)}
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # INSTANCE BOXES
    with tempfile.TemporaryDirectory() as scratch:
        boxes = Path(scratch) / "boxes.txt"
        env = dict(os.environ, PNG_ODB=str(Path(args.odb).resolve()), PNG_BOXES=str(boxes))
        script = Path(__file__).with_suffix(".tcl")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=env,
                       check=True, stdout=subprocess.DEVNULL)
        lines = boxes.read_text().split("\n")

    _, x0, y0, x1, y1 = lines[0].split()
    x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
    scale = args.width / (x1 - x0)
    width, height = args.width, max(1, int((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    # RASTER
    order = {"fill": 0, "cell": 1, "buffer": 2, "macro": 3}
    items = [line.split() for line in lines[1:] if line.strip()]
    for kind, *box in sorted(items, key=lambda item: order[item[0]]):
        bx0, by0, bx1, by1 = map(int, box)
        px0 = int((bx0 - x0) * scale)
        px1 = max(px0 + 1, int((bx1 - x0) * scale))
        py0 = int((y1 - by1) * scale)
        py1 = max(py0 + 1, int((y1 - by0) * scale))
        colour = bytes(COLOURS[kind])
        for y in range(max(0, py0), min(height, py1)):
            start = (y * width + max(0, px0)) * 3
            count = min(width, px1) - max(0, px0)
            pixels[start:start + 3 * count] = colour * count
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
