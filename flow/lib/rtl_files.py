#!/usr/bin/env python3
"""RTL files of a module."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("top")
    args = parser.parse_args()

    files = {path.stem: path for path in sorted(pathlib.Path(args.folder).glob("*.sv"))}
    if args.top not in files:
        sys.exit(f"no file {args.folder}/{args.top}.sv")

    needed = []
    waiting = [args.top]
    while waiting:
        module = waiting.pop()
        if module in needed:
            continue
        needed.append(module)
        # Any word that names a module file counts as a module that this one needs
        text = files[module].read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for word in set(re.findall(r"\b\w+\b", text)):
            if word in files and word not in needed:
                waiting.append(word)
    print(" ".join(str(files[module]) for module in sorted(needed)))


if __name__ == "__main__":
    main()
