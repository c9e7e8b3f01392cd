#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/murphi
threads=2
limit=300
faults=1
if [ "${1:-}" = "--no-faults" ]; then
  faults=0
fi

# check the tools
for tool in rumur cc timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed" >&2
    exit 1
  fi
done
mkdir -p "$out"

# sizes of the message model's second run, in which the regions of a stub bank collide
regions_sizes="EVENTS=5 STUBS=2 RING=2 LAYERS=1 SHAPES=1 RESETS=0 ENTRIES=2 QUEUE=1"

# set constants of a model file in place; fails when one is missing
resize() {
  local file=$1 pair name
  for pair in $2; do
    name=${pair%%=*}
    if ! grep -q "^  $name: [0-9a-z]*;" "$file"; then
      echo "FAIL: no constant $name in $file" >&2
      return 1
    fi
    sed -i "s/^  $name: [0-9a-z]*;/  $name: ${pair#*=};/" "$file"
  done
}

# build and run one model; prints the verdict line, returns the checker status
check() {
  local source=$1 work=$2 name
  name=$(basename "$source" .m)
  rumur --quiet --threads $threads --deadlock-detection stuck "$source" -o "$work/$name.c"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  local start=$SECONDS status=0
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "  $name: exit $status after $((SECONDS - start)) s, ${states:-no state count}"
  if [ $status -eq 124 ]; then
    echo "  $name: time-out after $limit s" >&2
  fi
  return $status
}

# run the models, the message model twice
failed=0
for name in messages messages_regions pipeline; do
  echo "model $name: checking"
  case $name in
    messages_regions)
      cp "$root/model/messages.m" "$out/$name.m"
      resize "$out/$name.m" "$regions_sizes" || { failed=1; continue; }
      ;;
    *)
      cp "$root/model/$name.m" "$out/$name.m"
      ;;
  esac
  if check "$out/$name.m" "$out" && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: PASS"
  else
    echo "model $name: FAIL, see $out/$name.log"
    grep -m1 -A2 "error trace for" "$out/$name.log" || true
    failed=1
  fi
done

# plant each fault in a copy and require a counterexample
if [ $faults -eq 1 ]; then
  for fault in "$root"/model/faults/*.patch; do
    name=$(basename "$fault" .patch)
    work=$out/faults/$name
    rm -rf "$work"
    mkdir -p "$work/model"
    cp "$root"/model/*.m "$work/model/"
    patch --quiet -p1 -d "$work" < "$fault"
    target=$(sed -n 's|^+++ b/||p' "$fault" | head -1)
    case $name in
      messages_regions_*) resize "$work/$target" "$regions_sizes" || { failed=1; continue; } ;;
    esac
    echo "fault $name: checking $target"
    if check "$work/$target" "$work"; then
      echo "fault $name: FAIL, the checker found nothing"
      failed=1
    elif grep -q "error trace for" "$work/$(basename "$target" .m).log"; then
      echo "fault $name: caught, $(grep -m1 -A2 'error trace for' "$work/$(basename "$target" .m).log" | tail -1 | sed 's/^[[:space:]]*//')"
    else
      echo "fault $name: FAIL, the checker stopped without a trace"
      failed=1
    fi
  done
fi

if [ $failed -ne 0 ]; then
  echo "MODELS FAIL"
  exit 1
fi
echo "MODELS PASS"
