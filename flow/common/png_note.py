#!/usr/bin/env python3
import struct
import sys
import zlib


def main():
    path, text = sys.argv[1], sys.argv[2]
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")

    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
