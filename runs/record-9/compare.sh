#!/bin/bash
# Writes repeat.txt: md5 sums of two build folders' databases and views
# usage: compare.sh FIRST_BUILD SECOND_BUILD > repeat.txt
set -eu
first=$1
second=$2

# GDS without the dates of its BGNLIB and BGNSTR records
gds_digest() {
  python3 - "$1" <<'PYTHON'
import hashlib, sys
data = open(sys.argv[1], "rb").read()
digest = hashlib.md5()
position = 0
while position < len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if length == 0:
        break
    record = data[position:position + length]
    if record[2:4] in (b"\x01\x02", b"\x05\x02"):
        record = record[:4]
    digest.update(record)
    position += length
print(digest.hexdigest())
PYTHON
}

echo "# Written by runs/record-9/compare.sh: md5 sums in the first and second build folder"
for file in 8_cts.odb 8_shift_hold.odb 9_global_route.odb 10_detail_route.odb 11_eco.odb final/binner.odb final/binner.def \
    views/binner.v views/binner.lef views/binner_SS.lib views/binner_SS_early.lib views/binner_FF.lib views/binner_FF_early.lib \
    views/binner_func_SS.sdc views/binner_shift_SS.sdc; do
  for build in $first $second; do
    [ -f $build/flow/$file ] || { echo "missing: $build/flow/$file" >&2; exit 1; }
  done
  a=$(md5sum < $first/flow/$file | cut -c1-32)
  b=$(md5sum < $second/flow/$file | cut -c1-32)
  echo "$file $a $b $([ $a = $b ] && echo same || echo different)"
done
a=$(gds_digest $first/flow/views/binner.gds)
b=$(gds_digest $second/flow/views/binner.gds)
echo "views/binner.gds, dates left out $a $b $([ $a = $b ] && echo same || echo different)"
