#!/bin/sh
# Proves with eqcheck that whatever a gate netlist of one version of a
# module's RTL does at its ports from the reset on, another version does too
# from some power-up. Run it both ways to prove two versions alike.
# Usage: tools/eqcheck_reset.sh MODULE CLOCK RESET WORK_DIR GOLDEN_RTL... -- CANDIDATE_RTL...
#   The candidate is mapped to the kit's cells. RESET is held low for four
#   cycles of CLOCK, and test_enable is held at 0. Exit 0 proved, 1 a
#   difference found, anything else no answer.
#   Environment: PDK_ROOT, EQUIV_THREADS.
set -eu

module=$1
clock=$2
reset=$3
work=$4
shift 4
threads=${EQUIV_THREADS:-4}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

golden=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    golden="$golden $1"
    shift
done
if [ $# -eq 0 ] || [ -z "$golden" ]; then
    echo "tools/eqcheck_reset.sh: golden files, then -- and candidate files" >&2
    exit 2
fi
shift
if [ $# -eq 0 ]; then
    echo "tools/eqcheck_reset.sh: no candidate files" >&2
    exit 2
fi

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Golden as Yosys's word cells, candidate as gates of the kit
gatesyn ref --top "$module" --lib "$lib" --ignore-assertions \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $golden > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 2; }
gatesyn --top "$module" --lib "$lib" --threads "$threads" -o "$work/in/net.v" "$@" > "$work/net.log" 2>&1 \
    || { tail -20 "$work/net.log"; exit 2; }

golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$lib']
mode: replace
reset: {$reset: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: ['$clock']
constants: {test_enable: 0}
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|difference" run.log | tail -3
exit $status
