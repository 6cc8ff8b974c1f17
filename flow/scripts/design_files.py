#!/usr/bin/env python3
"""Write the RTL files of a design description, one a line, and rewrite the list only when it changes."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_files.py DESIGN.json OUT.f")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    text = "".join(f"{path}\n" for path in design["files"])
    try:
        with open(sys.argv[2]) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
