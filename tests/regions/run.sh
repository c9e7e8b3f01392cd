#!/bin/sh
# Directed runs of the stub regions
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/regions
cd "$ROOT" || exit 1
mkdir -p "$OUT/kit"

# take the clock gate cell's model from the kit
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$KIT" ] || { echo "regions: no kit model $KIT"; echo "REGIONS FAIL"; exit 1; }
{
  echo "// extracted by tests/regions/run.sh from $KIT"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$KIT"
  awk '/^primitive altos_latch \(/{f=1} f{print} /^endprimitive/{if(f){exit}}' "$KIT"
} > "$OUT/kit/icg.v"

# build the testbench with the monitor on three threads
FILES=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || { echo "regions: cannot read design.json"; echo "REGIONS FAIL"; exit 1; }
echo "regions: build"
verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP --timescale 1ns/1ps \
  --top-module region_monitor_tb -Mdir "$OUT/obj" -o region_tb $FILES "$OUT/kit/icg.v" tests/regions/region_monitor.sv \
  > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; echo "REGIONS FAIL"; exit 1; }

# name and plusargs of each run
plusargs() {
  case $1 in
    basic) echo "+test=basic +case=regions" ;;
    gaps) echo "+test=random +case=regions" ;;
    full_reset) echo "+test=basic +case=regions +reset_when_full" ;;
    core_reset) echo "+test=core_reset +seed=3 +case=regions" ;;
    fabric_reset) echo "+test=fabric_reset +seed=4 +case=regions" ;;
    hold) echo "+test=basic +case=random +hold_seeds_at=4" ;;
    mixed) echo "+test=screen +case=screen_mixed" ;;
    *) return 1 ;;
  esac
}

# make the runs named in RUNS, all by default
status=0
for run in ${RUNS:-basic gaps full_reset core_reset fabric_reset hold mixed}; do
  args=$(plusargs "$run") || { echo "regions: unknown run $run"; status=1; continue; }
  echo "regions: run $run ($args)"
  # shellcheck disable=SC2086
  "$OUT/obj/region_tb" $args +period_ns=1.0396 > "$OUT/$run.log" 2>&1
  grep -E "^REGIONS|\[region\] (stub|seed|cycle [0-9]+ intake)|mean interval|ERROR" "$OUT/$run.log" | head -40
  if [ "$(grep -c '^BENCH PASS' "$OUT/$run.log")" = 1 ] && ! grep -q '^BENCH FAIL' "$OUT/$run.log"; then
    echo "regions: $run passed"
  else
    echo "regions: $run FAILED (log $OUT/$run.log)"
    status=1
  fi
done
if [ $status = 0 ]; then
  echo "REGIONS PASS"
else
  echo "REGIONS FAIL"
fi
exit $status
