#!/bin/sh
# ============================================================================
# equivalence.sh  Placed netlist against the RTL with eqcheck
# ============================================================================

set -eu

level=$1
build=$2
rtl=$3
libs=$4

threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-1800}
boxes=${EQUIV_BOXES:-}
clocks=${EQUIV_CLOCKS:-clk}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
work=$(realpath "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

# Reference without the scan outputs, which the RTL ties low
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
for box in $boxes; do
    lib_flags="$lib_flags --blackbox $box"
done
# shellcheck disable=SC2086
gatesyn ref --top "$level" $lib_flags --remove-port scan_out \
    --findings "$work/out/ref.findings" -o "$work/in/ref.v" $rtl \
    > "$work/out/ref.log" 2>&1 || { tail -20 "$work/out/ref.log"; exit 1; }

# The layout's netlist, written with the scan outputs taken off
cp "$build/5_place.func.v" "$work/in/net.v"
cp -r "$build/synth/stages" "$work/in/stages"

clock_list=""
for clock in $clocks; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done

lib_list=""
for lib in $libs; do
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
echo "equivalence of $level: exit $status in $(( $(date +%s) - start )) s"
tail -5 out/run.log
exit $status
