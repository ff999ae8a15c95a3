import argparse
import hashlib
import sys
from pathlib import Path

# GDS records that carry the time of writing: BGNLIB and BGNSTR, each with
# twelve 2-byte fields (modification and access dates).
TIMED = (0x01, 0x05)


# sha256 of a GDS stream with the times of writing set to zero, so that two
# streams of the same layout written at different times hash alike
def content_hash(path):
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if record[2] in TIMED:
            record = record[:4] + bytes(len(record) - 4)
        digest.update(record)
        position += length
        if record[2] == 0x04:
            break
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Hash GDS files without their times of writing, or check such hashes.",
        usage="python3 scripts/gds_hash.py [-h] (GDS ... | -c LIST)")
    parser.add_argument("files", nargs="*", help="GDS files to hash")
    parser.add_argument("-c", "--check", help="lines of 'hash  path' to check, as sha256sum -c reads them")
    args = parser.parse_args()

    if args.check:
        lines = [line.split() for line in Path(args.check).read_text().splitlines() if line.strip()]
        failed = 0
        for words in lines:
            if len(words) != 2:
                print(f"gds_hash: unreadable line in {args.check}: {' '.join(words)}")
                failed += 1
                continue
            expected, path = words
            try:
                found = content_hash(path)
            except (OSError, ValueError) as error:
                print(f"{path}: FAILED ({error})")
                failed += 1
                continue
            print(f"{path}: {'OK' if found == expected else 'FAILED'}")
            failed += found != expected
        if failed or not lines:
            print(f"gds_hash: {failed} of {len(lines)} failed" if lines else f"gds_hash: no line in {args.check}")
            sys.exit(1)
        return
    if not args.files:
        parser.error("give GDS files or -c LIST")
    for path in args.files:
        print(f"{content_hash(path)}  {path}")


main()
