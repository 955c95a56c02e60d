#!/usr/bin/env python3
"""Turn a flat binary into the RAM image that $readmemh loads: one 32-bit
little-endian word per line, padded with zeros to the RAM size."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary")
    parser.add_argument("hexfile")
    parser.add_argument("--words", type=int, default=8192, help="RAM size in 32-bit words")
    args = parser.parse_args()

    with open(args.binary, "rb") as handle:
        data = handle.read()
    if len(data) > args.words * 4:
        sys.exit(f"mkhex: {args.binary} is {len(data)} bytes, the RAM holds {args.words * 4}")
    data += bytes(args.words * 4 - len(data))

    with open(args.hexfile, "w") as handle:
        for offset in range(0, len(data), 4):
            handle.write(f"{int.from_bytes(data[offset:offset + 4], 'little'):08x}\n")
    print(f"mkhex: {args.hexfile}, {len(data) // 4} words", file=sys.stderr)


if __name__ == "__main__":
    main()
