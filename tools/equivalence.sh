#!/bin/sh
# ============================================================================
# equivalence.sh : eqcheck of a placed netlist against the RTL
# ============================================================================
# usage: equivalence.sh LEVEL WORK THREADS WALL_S SOURCE..
# WORK holds placed.v and stages/ of the synthesis that made it. eqcheck
# refuses paths through links and inputs in its own folder, so the job runs
# in the real folder with its inputs in in/.

set -e
level=$1
work=$(realpath "$2")
threads=$3
wall=$4
shift 4

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done
libs="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib"

job=$work/equiv
rm -rf "$job"
mkdir -p "$job/in"

lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done

# Reference without the scan outputs, which the RTL ties low
"${SYNTHESIS:-gatesyn}" ref --top "$level" $lib_flags --remove-port scan_out -o "$job/in/ref.v" "$@" \
  > "$job/ref.log" 2>&1 || { tail -20 "$job/ref.log"; exit 1; }

# The netlist's scan outputs become plain wires
python3 - "$work/placed.v" "$job/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", text[:header_end], count=1)
body = re.sub(r"\boutput\s+(\[3:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
PYTHON

cp -r "$work/stages" "$job/in/st"

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$job/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/st']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$job"
status=0
"${EQUIVALENCE:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "eqcheck exit $status"
exit $status
