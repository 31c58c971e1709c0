#!/bin/sh
# Proves a netlist of one level equal to its RTL with eqcheck
# Usage: tools/eqcheck.sh ROLE MODULE PARTITION NETLIST HINTS_DIR WORK_DIR RTL_FILE...
#   ROLE is ste_track or ste_top, MODULE the level's module and PARTITION the
#   partition's module, which the top keeps as a black box. Both sides start
#   from a reset of the specification's minimum length (four cycles of each
#   clock). Scan is held off (scan_en = 0) and scan_out is taken off both sides.
#   Environment: PDK_ROOT, EQUIV_THREADS.
set -eu

role=$1
level=$2
partition=$3
netlist=$4
hints=$5
work=$6
shift 6
threads=${EQUIV_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libs="$libs $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
done

case $role in
    ste_track)
        boxes=""
        clocks="['clk_core']"
        resets="{rst_core_n: 0}"
        rules="" ;;
    ste_top)
        boxes="--blackbox $partition"
        clocks="['clk_core', 'clk_axi', 'clk_rfbus']"
        resets="{rst_core_n: 0, axi_aresetn: 0, rst_rfbus_n: 0}"
        # Three clocks: glitches and crossings are left to the crossing check
        rules="control_rule: off" ;;
    *)
        echo "tools/eqcheck.sh: unknown role $role" >&2
        exit 2 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference from the RTL, without scan_out
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$level" $lib_flags $boxes --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# Netlist copy with scan_out turned into a plain wire
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)scan_out\s*;", r"\1wire\2scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("no single output declaration of scan_out in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF

cp -rL "$hints" "$work/in/hints"

# Where the RTL leaves a value open (a read past the end of a vector), the
# netlist may hold any value there
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: reset
reset: $resets
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
$rules
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) verdict="equal" ;;
    1) verdict="different" ;;
    *) verdict="no answer" ;;
esac
echo "equivalence of $level: $verdict (exit $status)"
exit $status
