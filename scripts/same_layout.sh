#!/bin/sh
# SAME LAYOUT
# A reading for release runs: whether two build folders hold the same final design. It compares the DEF
# that OpenROAD writes from each 6_final.odb (cells, placement, nets, wires and vias), the two final
# netlists, the two final SPEF files less their date line, and the two GDS files record by record less
# the dates of the library and of each structure. The binary databases themselves can differ
# in the order of object ids that the router's threads create, with the same DEF. Exits 1 on any
# difference, and on a missing file or a failed session.
set -u
a=${1:?usage: same_layout.sh BUILD_A BUILD_B WORK}
b=${2:?usage: same_layout.sh BUILD_A BUILD_B WORK}
work=${3:?usage: same_layout.sh BUILD_A BUILD_B WORK}
mkdir -p "$work"
status=0
for side in a b; do
  eval dir=\$$side
  for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds; do
    test -s "$dir/$file" || { echo "same_layout: no $dir/$file"; exit 1; }
  done
  printf 'read_db %s\nwrite_def %s\nexit\n' "$dir/6_final.odb" "$work/$side.def" > "$work/$side.tcl"
  openroad -no_splash -threads 1 "$work/$side.tcl" > "$work/$side.log" 2>&1 \
    || { tail -n 5 "$work/$side.log"; echo "same_layout: writing the DEF of $dir failed"; exit 1; }
  test -s "$work/$side.def" || { echo "same_layout: no DEF written for $dir"; exit 1; }
  grep -v '^\*DATE' "$dir/6_final.spef" > "$work/$side.spef"
done
if cmp -s "$work/a.def" "$work/b.def"; then
  echo "same_layout: DEF equal ($(wc -l < "$work/a.def") lines)"
else
  echo "same_layout: DEF DIFFERS, first at $(cmp "$work/a.def" "$work/b.def" | sed 's/.*, //')"
  status=1
fi
if cmp -s "$a/6_final.v" "$b/6_final.v"; then
  echo "same_layout: netlist equal"
else
  echo "same_layout: netlist DIFFERS"
  status=1
fi
if cmp -s "$work/a.spef" "$work/b.spef"; then
  echo "same_layout: SPEF equal less the date line"
else
  echo "same_layout: SPEF DIFFERS"
  status=1
fi
if python3 - "$a/6_final.gds" "$b/6_final.gds" <<'EOF'
import sys
# GDS records: a 2-byte length, a record type and a data type; BGNLIB (0x01) and BGNSTR (0x05) hold dates.
def records(path):
    data = open(path, "rb").read()
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            # Zero padding after the last record, or a broken record: the rest is compared as bytes.
            yield data[at:]
            break
        kind = data[at + 2]
        yield data[at + 2:at + 4] if kind in (0x01, 0x05) else data[at:at + length]
        at += length
sys.exit(0 if list(records(sys.argv[1])) == list(records(sys.argv[2])) else 1)
EOF
then
  echo "same_layout: GDS equal less its dates"
else
  echo "same_layout: GDS DIFFERS"
  status=1
fi
if cmp -s "$a/6_final.odb" "$b/6_final.odb"; then
  echo "same_layout: databases equal byte for byte"
else
  echo "same_layout: databases differ as files"
fi
rm -f "$work/a.def" "$work/b.def" "$work/a.spef" "$work/b.spef"
exit $status
