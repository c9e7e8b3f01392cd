#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
outdir=$(realpath -m "${1:-$root/build/sim/xcheck}")
file_list=""
if [ $# -ge 2 ]; then
    file_list=$(realpath -m "$2")
fi
case_dir=tests/cases/basic
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=${XCHECK_TIME_LIMIT:-300}

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

cd "$root" || fail "cannot enter $root"
mkdir -p "$outdir" || fail "cannot make $outdir"

# Check the tools
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Icarus 12 leaves the clock gate model's delayed timing-check nets undriven, so every gated register stays unknown.
version=$(iverilog -V 2>/dev/null | head -n 1)
echo "xcheck: $version"
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is: $version"

# Read the clock periods and sources from design.json
read -r core_period fabric_period < <(python3 -c '
import json
clocks = {c["port"]: c["period_ns"] for c in json.load(open("design.json"))["clocks"]}
print(clocks["core_clk"], clocks["fabric_clk"])') || fail "cannot read the clocks from design.json"
mapfile -t includes < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["inc"]))' | sed '/^$/d')
if [ -n "$file_list" ]; then
    [ -f "$file_list" ] || fail "file list $file_list not found"
    mapfile -t sources < <(sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^$/d' "$file_list")
else
    mapfile -t sources < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["files"]))')
fi
[ "${#sources[@]}" -gt 0 ] || fail "no RTL files"
echo "xcheck: ${#sources[@]} RTL files from ${file_list:-design.json}, core_clk ${core_period} ns, fabric_clk ${fabric_period} ns"

# Take the clock gate cell's model from the kit
mkdir -p "$outdir/kit"
[ -f "$kit" ] || fail "kit cell models $kit not found"
{
    echo "// extracted by tests/xcheck/run.sh from $kit"
    awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit"
    awk '/^primitive altos_latch \(/{f=1} f{print} /^endprimitive/{if(f){exit}}' "$kit"
} > "$outdir/kit/icg.v"
grep -q "^endmodule" "$outdir/kit/icg.v" && grep -q "^endprimitive" "$outdir/kit/icg.v" \
    || fail "no ICGx1_ASAP7_75t_R model in $kit"

# Copy the RTL without its concurrent assertions, which Icarus cannot parse
copies="$outdir/stripped"
for source in "${sources[@]}"; do
    case "$(realpath -m "$source")" in
        "$copies"/*) fail "$source lies in the folder of copies $copies" ;;
    esac
done
rm -rf "$copies"
python3 "$here/strip_assertions.py" "$copies" "${sources[@]}" || fail "cannot copy the RTL"
stripped=()
for source in "${sources[@]}"; do
    stripped+=("$copies/$(basename "$source")")
done

# Refuse sources that start with a known value: initial blocks, two-state or initialized variables
if grep -nE '^\s*(initial\b|(bit|byte|shortint|int|longint)\s|(var\s+)?(logic|reg)\b[^;]*=)' "${stripped[@]}"; then
    fail "the lines above give a value at time zero and would hide unknowns"
fi

# Compile
echo "xcheck: compiling with iverilog -g2012"
include_flags=()
for include in "${includes[@]}"; do
    include_flags+=("-I$include")
done
timeout "$time_limit" iverilog -g2012 -o "$outdir/xcheck.vvp" -s xcheck_tb "${include_flags[@]}" \
    -P xcheck_tb.CORE_PERIOD_NS="$core_period" -P xcheck_tb.FABRIC_PERIOD_NS="$fabric_period" \
    "$outdir/kit/icg.v" "${stripped[@]}" "$here/xcheck_tb.sv" > "$outdir/compile.log" 2>&1
status=$?

# Show the compiler messages, less the notes on always_comb sensitivity, which cost run time only
grep -v "sorry: constant selects in always_\* processes" "$outdir/compile.log"
notes=$(grep -c "sorry: constant selects in always_\* processes" "$outdir/compile.log")
echo "xcheck: ${notes} notes on always_comb sensitivity in $outdir/compile.log"
[ "$status" -ne 124 ] || fail "compilation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "compilation failed (exit $status)"
echo "xcheck: compiled in ${SECONDS} s"

# Run
echo "xcheck: running case $case_dir"
timeout "$time_limit" vvp -n "$outdir/xcheck.vvp" +case="$case_dir" 2>&1 | tee "$outdir/run.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$outdir/run.log" | tail -n 1)
[ "$status" -ne 124 ] || fail "the run timed out after $time_limit s"
[ "$verdict" != "XCHECK FAIL" ] || fail "unknown or failed outputs, see $outdir/run.log"
[ "$verdict" = "XCHECK PASS" ] && [ "$status" -eq 0 ] \
    || fail "the run ended without a verdict (exit $status), see $outdir/run.log"
echo "xcheck: done in ${SECONDS} s"
echo "XCHECK PASS"
