#!/usr/bin/env python3
import hashlib
import os
import sys


def digest(inputs):
    total = hashlib.sha256()
    for item in inputs:
        total.update(item.encode() + b"\0")
        if item.startswith("var:"):
            continue
        with open(item, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    action, stamp, output, *inputs = sys.argv[1:]
    if action == "write":
        with open(stamp, "w") as handle:
            handle.write(digest(inputs) + "\n")
        return 0
    if not os.path.exists(stamp) or not os.path.exists(output):
        return 1
    with open(stamp) as handle:
        return 0 if handle.read().strip() == digest(inputs) else 1


if __name__ == "__main__":
    sys.exit(main())
