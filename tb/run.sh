#!/bin/sh
# Build the testbench in Verilator and run tests: tb/run.sh [-b] TEST[,PLUSARGS] ...
# -b rebuilds first. RTL_FILES overrides the design's file list.
set -e
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/verilator}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_FILES:-"rtl/*.sv"}

if [ "$1" = "-b" ] || [ ! -x $build/ste_tb ]; then
  [ "$1" = "-b" ] && shift
  mkdir -p $build
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module ste_tb -Itb -Irtl +define+FUNCTIONAL \
    --Mdir $build -j 3 -o ste_tb \
    $rtl tb/ste_tb.sv tb/models/sg13g2_slgcp_1.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }
fi

status=0
for run in "$@"; do
  args=$(echo "+test=$run" | sed 's/,/ +/g')
  log=$build/$(echo "$run" | tr '/' '_').log
  start=$(date +%s.%N)
  $build/ste_tb $args +period_ns=8.333 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  result=$(grep -v "^- " "$log" | tail -1)
  printf '%-40s %6.2f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$result"
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
