# RGB image (numpy, rows from south to north) to a PNG file, north up, without an imaging library
import struct
import zlib

import numpy


def write_png(image, path):
    height, width = image.shape[:2]
    rows = numpy.flipud(image)
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)
    chunks = []
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        crc = zlib.crc32(kind + data) & 0xFFFFFFFF
        chunks.append(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", crc))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))
