"""MD5 digest of a GDS file with the dates of its BGNLIB and BGNSTR records left out.

The GDS writer puts the time of writing into those records, so two writes of
the same layout differ only there. Every other record, and the header of each
dated record, goes into the digest in file order.

usage: gds_digest.py FILE            prints the digest
       gds_digest.py --check LIST    LIST holds lines "DIGEST  PATH"; prints
                                     each PATH with OK or FAILED and exits 1
                                     unless every file is read whole and matches
"""
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB and BGNSTR, 2-byte integers
ENDLIB = b"\x04\x00"


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut off at byte %d" % (path, position))
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError("%s: record of length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if record[2:4] in DATED:
            record = record[:4]
        md5.update(record)
        position += length
        if record[2:4] == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("%s: no ENDLIB record" % path)
    # the writer may pad the file after ENDLIB with zero bytes only
    if data[position:].strip(b"\x00"):
        raise ValueError("%s: data after ENDLIB at byte %d" % (path, position))
    return md5.hexdigest()


def check(listing):
    failed = 0
    lines = [line for line in open(listing).read().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        print("FAILED: %s lists no file" % listing)
        return 1
    for line in lines:
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 32:
            print("FAILED: line not understood in %s: %s" % (listing, line))
            failed += 1
            continue
        expected, path = fields
        try:
            found = digest(path)
        except (OSError, ValueError) as error:
            print("%s: FAILED (%s)" % (path, error))
            failed += 1
            continue
        if found == expected:
            print("%s: OK (dates left out)" % path)
        else:
            print("%s: FAILED (dates left out: %s, expected %s)" % (path, found, expected))
            failed += 1
    return 1 if failed else 0


def main(argv):
    if len(argv) == 3 and argv[1] == "--check":
        return check(argv[2])
    if len(argv) == 2 and not argv[1].startswith("-"):
        print(digest(argv[1]))
        return 0
    print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
