#!/bin/sh
# ============================================================================
# mutant_proof.sh : eqcheck of a mutant against the RTL at the top's ports
# ============================================================================
# usage: mutant_proof.sh MUTANT WORK THREADS WALL_S
# The mutant is written into a copy of the full-rate top's RTL, synthesized
# with every register kept, and proved twice: the netlist against the mutated
# RTL, then against the unchanged RTL at the top's ports after reset. Only
# exit 0 of both proofs passes.

set -e
mutant=$1
work=$2
threads=$3
wall=$4
root=$(pwd)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each names the slice that takes the mutant under its own module name, the
# file, the line as written and the line of the mutant.
#
# The whole top is built, with the SRAMs alone as black boxes. A partition
# left as a box has free outputs, and both kinds of survivor then part on
# sequences that no real partition gives (the return path takes all four
# partial forces when any slice's part_valid rises).
case $mutant in
  front_busy)
    open_slice=""
    file=pme_front.sv
    before='      busy_q <= particle_work | gradient_work;'
    after="      busy_q <= 1'b0;"
    ;;
  lane_gate_reset)
    open_slice=0
    file=pme_slice_lane.sv
    before='  assign reset = !rst_n;'
    after="  assign reset = GATE_RESET ? !rst_n : 1'b0;"
    ;;
  bank_read_select)
    open_slice=2
    file=pme_slice_open.sv
    before="      .density_read    (read_valid_q && read_bank_q == 2'(b)),"
    after="      .density_read    (read_valid_q && (b == 0 || read_bank_q == 2'(b))),"
    ;;
  slice_start)
    open_slice=0
    file=pme_slice_open.sv
    before='      start_q <= stage_valid_q;'
    after="      start_q <= 1'b0;"
    ;;
  *)
    echo "FAIL unknown mutant $mutant"
    exit 1
    ;;
esac

# eqcheck refuses paths through links, so the job runs in the real folder
mkdir -p "$work"
work=$(realpath "$work")
job=$work/$mutant
rm -rf "$job"
mkdir -p "$job/golden" "$job/mutant" "$job/in"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/pme_top_fullrate.json'))['files']))")
for side in golden mutant; do
  for source in $sources; do
    cp "$root/$source" "$job/$side/"
  done
done

# Mutated slice under its own module name
if [ -n "$open_slice" ]; then
  for side in golden mutant; do
    sed 's/^module pme_slice$/module pme_slice_open/' "$job/$side/pme_slice.sv" > "$job/$side/pme_slice_open.sv"
    sed -i "s/^  pme_slice u_slice$open_slice (/  pme_slice_open u_slice$open_slice (/" "$job/$side/pme_top.sv"
    grep -q "^module pme_slice_open" "$job/$side/pme_slice_open.sv"
    grep -q "^  pme_slice_open u_slice$open_slice (" "$job/$side/pme_top.sv"
  done
fi

# The lane mutant acts in lane 0 alone
if [ "$mutant" = lane_gate_reset ]; then
  sed -i 's/^  logic reset;$/  parameter bit GATE_RESET = 1'"'"'b1;\n  logic reset;/' "$job/mutant/pme_slice_lane.sv"
  grep -q 'parameter bit GATE_RESET' "$job/mutant/pme_slice_lane.sv"
  sed -i 's/^    pme_slice_lane u_lane (/    pme_slice_lane #(.GATE_RESET (l != 0)) u_lane (/' \
    "$job/mutant/pme_slice_open.sv"
  grep -q 'GATE_RESET (l != 0)' "$job/mutant/pme_slice_open.sv"
fi

# Mutation, which must change exactly one line
python3 - "$job/mutant/$file" "$before" "$after" <<'PYTHON'
import sys
path, before, after = sys.argv[1:]
lines = open(path).read().split("\n")
found = [n for n, line in enumerate(lines) if line == before]
if len(found) != 1:
    sys.exit(f"FAIL the line of the mutant is found {len(found)} times in {path}")
lines[found[0]] = after
open(path, "w").write("\n".join(lines))
PYTHON
diff "$job/golden/$file" "$job/mutant/$file" > "$job/mutation.diff" || true
cat "$job/mutation.diff"

files_of() {
  printf '%s\n' "$1/pme_pkg.sv"
  for source in $sources; do
    name=$(basename "$source")
    [ "$name" = pme_pkg.sv ] || printf '%s\n' "$1/$name"
  done
  [ -z "$open_slice" ] || printf '%s\n' "$1/pme_slice_open.sv"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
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

lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done

# ----------------------------------------------------------------------------
# References and the mutant's netlist
# ----------------------------------------------------------------------------
"${SYNTHESIS:-gatesyn}" ref --top pme_top $lib_flags -o "$job/in/golden.v" \
  $(files_of "$job/golden") > "$job/golden_ref.log" 2>&1 || { tail -20 "$job/golden_ref.log"; exit 1; }
"${SYNTHESIS:-gatesyn}" ref --top pme_top $lib_flags -o "$job/in/mutant.v" \
  $(files_of "$job/mutant") > "$job/mutant_ref.log" 2>&1 || { tail -20 "$job/mutant_ref.log"; exit 1; }

{
  echo "set_thread_count $threads"
  for lib in $libs; do
    echo "read_liberty $lib"
  done
  echo "set_register_policy keep"
  echo "set_keep_registers"
  echo "set_design_rules -same_polarity"
  printf 'read_rtl -top pme_top'
  for source in $(files_of "$job/mutant"); do
    printf ' %s' "$source"
  done
  echo
  echo "set_dont_touch [get_cells -hierarchical *u_icg]"
  echo "synthesize -effort medium -stages $job/in/st"
  echo "write_netlist $job/in/net.v"
} > "$job/synth.tcl"
"${SYNTHESIS:-gatesyn}" "$job/synth.tcl" > "$job/synth.log" 2>&1 || { tail -20 "$job/synth.log"; exit 1; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
lib_list=$(printf "'%s', " $libs | sed 's/, $//')

# The tag FIFO's read can pass the end of its ten entries, which the
# reference writes as x (SV-276), so an x of the reference may take any value.
# $1 job name, $2 reference, $3 mode and reset lines
write_job() {
  cat > "$job/$1.yaml" <<YAML
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: 'pme_top'
verilog_design2_top: 'pme_top'
liberty_files: [$lib_list]
$3
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/st']
threads: $threads
budget_wall_s: $wall
report_json: '$1.json'
log_file: '$1.eqcheck.log'
YAML
}

write_job netlist mutant "mode: replace
reset: {rst_n: 0}
reset_cycles: 8"
write_job ports golden "mode: reset
reset: {rst_n: 0}
reset_cycles: 8"

cd "$job"
failed=0
for proof in netlist ports; do
  start=$(date +%s)
  status=0
  "${EQUIVALENCE:-eqcheck}" --config $proof.yaml > $proof.run.log 2>&1 || status=$?
  grep -E 'Verdict|diagnosis' $proof.run.log | tail -6
  echo "eqcheck $mutant $proof: exit $status in $(( $(date +%s) - start )) s"
  [ $status -eq 0 ] || failed=1
done
exit $failed
