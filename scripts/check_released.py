#!/usr/bin/env python3
"""Compare rebuilt layouts with the checksums of their released layouts.

A later metal-only fix must start from the released layout, not from a rebuild that differs from
it. The table lists, one row a release, the sha256 of the released routed DEF, its path in the
build folder and the release's name; lines that start with '#' are comments.

  check_released.py --table runs/released.sha256
      reads every row, hashes the file at its path and fails on a missing file, a different
      checksum, a row it can't read or an empty table.
  check_released.py --table FILE --release NAME
      the same for the row of release NAME alone, which must be in the table.
  check_released.py --table FILE --write NAME=PATH [NAME=PATH ...] --source TEXT
      writes the table from the files given, with a header naming this script and TEXT.
"""
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_table(table, entries, source):
    lines = [
        "# released routed layouts: sha256, path in the build folder, release",
        "# written by scripts/check_released.py --write, " + source,
    ]
    for entry in entries:
        name, sep, path = entry.partition("=")
        if not sep or not name or not path:
            print(f"RELEASED FAIL: entry {entry!r} is not NAME=PATH")
            return 1
        if not os.path.isfile(path):
            print(f"RELEASED FAIL: {path} is missing")
            return 1
        lines.append(f"{digest(path)}  {path}  {name}")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(entries)} rows to {table}")
    return 0


def check_table(table, release=None):
    failed = 0
    rows = 0
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or len(fields[0]) != 64 or any(
                c not in "0123456789abcdef" for c in fields[0]
            ):
                print(f"fail row {number}: not 'sha256 path release': {text}")
                failed += 1
                continue
            expected, path, name = fields
            if release is not None and name != release:
                continue
            rows += 1
            if not os.path.isfile(path):
                print(f"fail {name}: {path} is missing")
                failed += 1
                continue
            found = digest(path)
            if found != expected:
                print(f"fail {name}: {path} has sha256 {found[:16]}..., released {expected[:16]}...")
                failed += 1
            else:
                print(f"pass {name}: {path} equals the released layout, sha256 {found[:16]}...")
    if rows == 0:
        print(f"fail table: {table} lists {'no release' if release is None else 'no release ' + release}")
        failed += 1
    print("RELEASED PASS" if failed == 0 else f"RELEASED FAIL: {failed} problems")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--write", nargs="+", metavar="NAME=PATH")
    parser.add_argument("--source", default="")
    parser.add_argument("--release")
    args = parser.parse_args()
    if args.write:
        return write_table(args.table, args.write, args.source)
    if not os.path.isfile(args.table):
        print(f"RELEASED FAIL: table {args.table} is missing")
        return 1
    return check_table(args.table, args.release)


if __name__ == "__main__":
    sys.exit(main())
