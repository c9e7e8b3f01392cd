#!/bin/sh
# Build and run the front-end unit testbench
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/front
cd "$ROOT"
mkdir -p "$OUT/kit"

# take the clock gate cell's model from the kit
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo "// extracted by tests/unit/front/run.sh from $KIT"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$KIT"
  awk '/^primitive altos_latch \(/{f=1} f{print} /^endprimitive/{if(f){exit}}' "$KIT"
} > "$OUT/kit/icg.v"

RTL="rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_256x128.sv
  rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv rtl/stub_intake.sv rtl/seed_intake.sv
  rtl/event_control.sv rtl/prefix_adder.sv rtl/multiplier_18x18.sv rtl/stub_screen.sv rtl/config_regs.sv rtl/config_sync.sv rtl/stream_front.sv"

# lint
echo "front: lint"
verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module stream_front tests/unit/front/lint.vlt $RTL "$OUT/kit/icg.v"
verilator --lint-only -Wall --top-module event_marker rtl/event_marker.sv

# vectors
echo "front: vectors"
python3 tests/unit/front_vectors.py "$OUT/vectors"
python3 tests/unit/front_vectors.py "$OUT/ring" ring

# build
echo "front: build"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP --top-module front_tb \
  -Mdir "$OUT/obj" -o front_tb $RTL "$OUT/kit/icg.v" tests/unit/front/front_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -30 "$OUT/build.log"; exit 1; }

# run
status=0
for test in ${TESTS:-stream screen reset fabric refill stall ring_reset}; do
  echo "front: test $test"
  case $test in
    refill|stall|ring_reset) set_name=ring ;;
    *) set_name=vectors ;;
  esac
  "$OUT/obj/front_tb" +test=$test +vectors="$OUT/$set_name" > "$OUT/$test.log" 2>&1 || true
  grep -v "^- " "$OUT/$test.log" | tail -12
  if [ "$(grep -v '^- ' "$OUT/$test.log" | grep -c 'BENCH PASS')" != 1 ]; then
    status=1
  fi
done
exit $status
