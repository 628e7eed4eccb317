#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tag_png.py  Note of origin written into a PNG
# -----------------------------------------------------------------------------

import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(argv):
    if len(argv) != 3:
        print("usage: tag_png.py IMAGE TEXT")
        return 2
    path, text = argv[1], argv[2]
    with open(path, "rb") as image:
        data = image.read()
    if not data.startswith(SIGNATURE):
        print(f"tag_png: {path} is no PNG")
        return 1
    header_end = len(SIGNATURE) + 8 + struct.unpack(">I", data[8:12])[0] + 4
    note = chunk(b"tEXt", b"Comment\x00" + text.encode("latin-1"))
    with open(path, "wb") as image:
        image.write(data[:header_end] + note + data[header_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
