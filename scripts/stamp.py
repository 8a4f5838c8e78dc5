#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs: rewrites STAMP only when the hash changes."""
import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--design", action="append", default=[],
                        help="design file; its RTL list counts too")
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE setting that counts")
    args = parser.parse_intermixed_args()

    files = list(args.inputs)
    for design in args.design:
        files.append(design)
        with open(design) as handle:
            files.extend(json.load(handle)["files"])

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + os.path.basename(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(text)
        print(f"{args.stamp}: inputs changed")


if __name__ == "__main__":
    main()
