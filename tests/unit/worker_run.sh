#!/usr/bin/env bash
# Kalman worker unit test
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/worker

echo "worker_run: writing vectors"
python3 tests/unit/worker_vectors.py --out "$out/worker_vectors.hex" "$@"

echo "worker_run: linting the worker"
verilator --lint-only -Wall --top-module kalman_worker \
  rtl/kalman_worker.sv rtl/update_datapath.sv rtl/multiplier_18x18.sv rtl/prefix_adder.sv rtl/recip_table.sv

echo "worker_run: building the testbench"
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module worker_tb -Mdir "$out/obj" -o worker_tb \
  tests/unit/worker_tb.sv rtl/kalman_worker.sv rtl/update_datapath.sv rtl/multiplier_18x18.sv \
  rtl/prefix_adder.sv rtl/recip_table.sv > "$out/verilator_build.log"

echo "worker_run: simulating"
"$out/obj/worker_tb" +vectors="$out/worker_vectors.hex"
