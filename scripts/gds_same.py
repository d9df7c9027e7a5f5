"""Compare two GDS files record by record, leaving out the dates in BGNLIB and BGNSTR.

Usage: python3 scripts/gds_same.py A.gds B.gds
Prints the count of records and exits 0 when every record is equal apart from those dates, 1 otherwise.
"""
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: record type and data type


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            raise SystemExit(f"gds_same: {path}: bad record length {length} at byte {at}")
        kind = int.from_bytes(data[at + 2:at + 4], "big")
        yield kind, b"" if kind in DATED else data[at + 4:at + length]
        at += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    count = 0
    for count, (a, b) in enumerate(zip(records(sys.argv[1]), records(sys.argv[2])), 1):
        if a != b:
            print(f"gds_same: record {count} differs (type {a[0]:#06x} against {b[0]:#06x})")
            return 1
    if sum(1 for _ in records(sys.argv[1])) != sum(1 for _ in records(sys.argv[2])):
        print("gds_same: the files hold different numbers of records")
        return 1
    print(f"gds_same: {count} records equal apart from their dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
