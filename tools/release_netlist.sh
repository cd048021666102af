#!/bin/sh
# ============================================================================
# release_netlist.sh : a rebuilt netlist against its released one
# ============================================================================
# usage: release_netlist.sh LEVEL RELEASED REBUILT WORK THREADS WALL_S [LIB..]
# The two netlists are compared byte for byte, and eqcheck then proves them
# equal register by register. The top's partitions are boxes, read from the
# timing views given as LIB.

set -e
level=$1
released=$(realpath "$2")
rebuilt=$(realpath "$3")
work=$4
threads=$5
wall=$6
shift 6

if cmp -s "$released" "$rebuilt"; then
  echo "$level: byte-equal to $released"
else
  echo "$level: differs in text from $released"
fi

lib_dir=$PLATFORM_DIR/lib/NLDM
lib_flags=""
for vt in LVT RVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    lib_flags="$lib_flags --lib $lib_dir/asap7sc7p5t_$group"
  done
done
lib_flags="$lib_flags --lib $lib_dir/fakeram_256x64.lib --lib $lib_dir/fakeram_256x128.lib"
for view in "$@"; do
  lib_flags="$lib_flags --lib $(realpath "$view")"
done

# eqcheck refuses inputs in its own folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$released" "$work/in/released.v"
cp "$rebuilt" "$work/in/rebuilt.v"

cd "$work"
status=0
"${EQUIVALENCE:-eqcheck}" in/released.v in/rebuilt.v --top "$level" $lib_flags --paired --clock clk \
  --threads "$threads" --wall "$wall" --report report.json --log eqcheck.log > run.log 2>&1 || status=$?
tail -5 run.log
echo "$level: eqcheck exit $status"
exit $status
