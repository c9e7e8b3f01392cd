#!/bin/sh
# Synthesize stream_front alone with the SS LVT library and report its cells
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/front/synth
LIB=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$OUT"
cd "$ROOT"

# unzip the SS LVT libraries, and the RVT sequential one for the clock gate cell
echo "synth: libraries"
for group in AO INVBUF OA SIMPLE; do
  gzip -dc "$LIB"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz > "$OUT/${group}_LVT_SS.lib"
done
cp "$LIB"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$OUT/SEQ_LVT_SS.lib"
cp "$LIB"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$OUT/SEQ_RVT_SS.lib"

RTL="rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_256x128.sv
  rtl/stub_intake.sv rtl/seed_intake.sv rtl/event_control.sv rtl/prefix_adder.sv rtl/multiplier_18x18.sv rtl/stub_screen.sv rtl/config_regs.sv
  rtl/config_sync.sv rtl/stream_front.sv"

cat > "$OUT/synth.ys" <<YOSYS
read_liberty -lib $OUT/SEQ_RVT_SS.lib
read_liberty -lib $LIB/fakeram_256x64.lib
read_liberty -lib $LIB/fakeram_256x128.lib
read_slang --ignore-assertions --top stream_front $(echo $RTL)
hierarchy -check -top stream_front
synth -flatten -top stream_front
dfflibmap -liberty $OUT/SEQ_LVT_SS.lib
rename -wire -suffix _reg t:*DFF*
abc -D 1040 -liberty $OUT/SIMPLE_LVT_SS.lib -liberty $OUT/AO_LVT_SS.lib -liberty $OUT/OA_LVT_SS.lib -liberty $OUT/INVBUF_LVT_SS.lib -liberty $OUT/SEQ_LVT_SS.lib
opt_clean -purge
tee -o $OUT/cells.txt stat -liberty $OUT/SIMPLE_LVT_SS.lib -liberty $OUT/AO_LVT_SS.lib -liberty $OUT/OA_LVT_SS.lib -liberty $OUT/INVBUF_LVT_SS.lib -liberty $OUT/SEQ_LVT_SS.lib
write_verilog -noattr $OUT/stream_front.v
YOSYS

echo "synth: yosys"
yosys -q -l "$OUT/yosys.log" -s "$OUT/synth.ys"
grep -E "Number of cells|cells$|Chip area" "$OUT/cells.txt" | head -5
