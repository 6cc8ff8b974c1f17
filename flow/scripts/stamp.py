#!/usr/bin/env python3
"""Write the SHA-256 of a stage's inputs to its stamp, and touch the stamp only when that changes.

make compares the stamp's date with the stage's output, so a stage runs again when the
content of an input changes and not when only its date does.
"""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--list", action="append", default=[], help="a file that names further inputs, one a line")
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    args = parser.parse_args()

    inputs = list(args.inputs)
    for listing in args.list:
        with open(listing) as handle:
            inputs += [line.strip() for line in handle if line.strip()]
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"
    try:
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
