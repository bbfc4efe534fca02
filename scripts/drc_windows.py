#!/usr/bin/env python3
"""Count the distinct windows among the window files of sign-off DRC draws.

Usage: scripts/drc_windows.py DIR [DIR ...]

Each DIR is the drc folder of one `signoff run --only drc` (DIR/window*.gds).
A window file carries the time it was written in its library and structure
headers (BGNLIB, BGNSTR), so the same window gives different bytes in two
draws. Files are compared with those date fields blanked. Prints the files,
the distinct windows and how many draws hold each; exits 1 when a folder has
no window file or a file is not a whole stream of records.
"""
import glob
import hashlib
import os
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR: two dates of six 2-byte fields


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if data[offset + 2] in DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        if data[offset + 2] == 0x04:  # ENDLIB
            break
        offset += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data)).hexdigest()


def main(folders):
    if not folders:
        print(__doc__.strip().splitlines()[2])
        return 2
    held = {}
    files = 0
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"DRC WINDOWS FAIL no window file in {folder}")
            return 1
        for path in paths:
            try:
                key = digest(path)
            except ValueError as error:
                print(f"DRC WINDOWS FAIL {error}")
                return 1
            held.setdefault(key, set()).add(folder)
            files += 1
    counts = {}
    for draws in held.values():
        counts[len(draws)] = counts.get(len(draws), 0) + 1
    spread = ", ".join(f"{n} in {k}" for k, n in sorted(counts.items()))
    print(f"DRC WINDOWS {len(folders)} draws, {files} window files, {len(held)} distinct windows "
          f"(windows by the number of draws that hold them: {spread})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
