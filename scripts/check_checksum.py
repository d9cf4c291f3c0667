#!/usr/bin/env python3
"""Compare a file's SHA-256 checksum with a recorded one.

Usage: check_checksum.py FILE SHA256

Prints PASS or FAIL with both checksums. A missing or empty file fails.
"""
import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: check_checksum.py FILE SHA256")
        return 2
    path, expected = sys.argv[1], sys.argv[2].lower()
    if len(expected) != 64 or any(c not in "0123456789abcdef" for c in expected):
        print(f"FAIL recorded checksum is not a SHA-256 digest: {expected}")
        return 2
    digest = hashlib.sha256()
    size = 0
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
                size += len(block)
    except OSError as error:
        print(f"FAIL {path}: {error}")
        return 1
    if size == 0:
        print(f"FAIL {path}: empty file")
        return 1
    found = digest.hexdigest()
    if found != expected:
        print(f"FAIL {path}: sha256 {found}, recorded {expected}")
        return 1
    print(f"PASS {path}: sha256 {found} ({size} bytes) equals the recorded checksum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
