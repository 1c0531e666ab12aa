#!/usr/bin/env python3
# Size and SHA-256 of the hand-off views that are not committed
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(views, committed):
    kept = set(committed) | {"checksums.rst"}
    names = sorted(name for name in os.listdir(views)
                   if os.path.isfile(os.path.join(views, name)) and name not in kept)
    if not names:
        sys.exit(f"no views in {views} beside those committed")
    rows = [(name, f"{os.path.getsize(os.path.join(views, name)):,}", sha256(os.path.join(views, name)))
            for name in names]
    widths = [max(len(row[column]) for row in rows + [("view", "bytes", "SHA-256")]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(f".. Written by flow/handoff_checksums.py from {os.path.normpath(views)}; make handoff renews it.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("view", "bytes", "SHA-256"), widths)).rstrip())
    print(rule)
    for row in rows:
        print(f"{row[0].ljust(widths[0])}  {row[1].rjust(widths[1])}  {row[2]}")
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_checksums.py VIEWS COMMITTED_NAME...")
    main(sys.argv[1], sys.argv[2:])
