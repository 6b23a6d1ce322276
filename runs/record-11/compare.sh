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

# SPEF without its *DATE line
digest() {
  case $1 in
    *.spef) grep -v '^\*DATE' "$1" | md5sum | cut -c1-32 ;;
    *) md5sum < "$1" | cut -c1-32 ;;
  esac
}

echo "# Written by runs/record-11/compare.sh: md5 sums in the first and second build folder (SPEF without *DATE, GDS without dates)"
for file in 7_place.odb 8_cts.odb 8_shift_hold.odb 9_global_route.odb 10_detail_route.odb 10_detail_route.spef 11_eco.odb \
    final/binner.odb final/binner.def final/binner.v final/binner.spef views/binner.v views/binner.lef views/binner.spef \
    views/binner_SS.lib views/binner_SS_early.lib views/binner_TT.lib views/binner_TT_early.lib views/binner_FF.lib views/binner_FF_early.lib \
    views/clock_arrival.txt views/tech.lef views/binner_func_SS.sdc views/binner_shift_SS.sdc views/binner_func_TT.sdc views/binner_shift_TT.sdc \
    views/binner_func_FF.sdc views/binner_shift_FF.sdc; do
  for build in $first $second; do
    [ -f $build/flow/$file ] || { echo "missing: $build/flow/$file" >&2; exit 1; }
  done
  a=$(digest $first/flow/$file)
  b=$(digest $second/flow/$file)
  echo "$file $a $b $([ $a = $b ] && echo same || echo different)"
done
a=$(gds_digest $first/flow/views/binner.gds)
b=$(gds_digest $second/flow/views/binner.gds)
echo "views/binner.gds, dates left out $a $b $([ $a = $b ] && echo same || echo different)"
