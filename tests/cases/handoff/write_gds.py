#!/usr/bin/env python3
"""Small GDS for the planted hand-off packages."""

import argparse
import struct


def record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(text):
    return text.encode("ascii")


def structure(title, children):
    body = record(0x05, 0x02, b"\0\x01" * 12) + record(0x06, 0x06, name(title))
    body += record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 1)) + record(0x0E, 0x02, struct.pack(">h", 0))
    body += record(0x10, 0x03, struct.pack(">10i", 0, 0, 100, 0, 100, 100, 0, 100, 0, 0)) + record(0x11, 0x00)
    for child in children:
        body += record(0x0A, 0x00) + record(0x12, 0x06, name(child))
        body += record(0x10, 0x03, struct.pack(">2i", 0, 0)) + record(0x11, 0x00)
    return body + record(0x07, 0x00)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("children", nargs="*", help="structures drawn inside the top")
    parser.add_argument("--black-box", action="append", default=[], help="referenced and left empty")
    args = parser.parse_args()

    data = record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, b"\0\x01" * 12)
    data += record(0x02, 0x06, name("handoff")) + record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54"))
    for child in args.children:
        data += structure(child, [])
    data += structure(args.top, args.children + args.black_box) + record(0x04, 0x00)
    with open(args.out, "wb") as file:
        file.write(data)
    print(f"write-gds: {args.out} with {args.top} over {' '.join(args.children + args.black_box)}")


if __name__ == "__main__":
    main()
