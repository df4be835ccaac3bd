#!/usr/bin/env bash
# Reset run from many random start states
set -euo pipefail

usage="usage: scripts/reset_seeds.sh [--design FILE] [--seeds N | --list 'SEED ..'] [--jobs N] [--out DIR]"
design=design.json
count=2000
list=""
jobs=8
out=build/reset_seeds

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --seeds) count=$2; shift 2 ;;
    --list) list=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

# Read the sources of the design and its testbench
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# Build the testbench as sign-off does, with every variable random at start
rm -rf "$out"
mkdir -p "$out"
echo "reset seeds: building $bench_top from $design in $out, log in $out/build.log"
verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module "$bench_top" -Mdir "$out/obj" -o bench \
  macros/*.sv $rtl_files $bench_files > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }
test -x "$out/obj/bench"

# Run one seed, keeping the log only when it fails
run_seed() {
  local seed=$1
  local log="$out/seed_$seed.log"
  if "$out/obj/bench" +test=resets +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log"; then
    rm -f "$log"
    echo "pass $seed"
  else
    echo "FAIL $seed"
  fi
}
export -f run_seed
export out

if [ -z "$list" ]; then
  list=$(seq 1 "$count")
fi
total=$(echo $list | wc -w)
echo "reset seeds: running +test=resets on $total seeds, $jobs at a time"

# Run the seeds and report every hundredth and every failure
status=0
echo $list | tr ' ' '\n' | xargs -P "$jobs" -I{} bash -c 'run_seed {}' | awk -v total="$total" '
  { done++ }
  $1 == "FAIL" { failed++; print "reset seeds: seed " $2 " FAILED"; fflush() }
  done % 100 == 0 || done == total { printf "reset seeds: %d of %d run, %d failed\n", done, total, failed; fflush() }
  END { exit (done != total || failed > 0) }' || status=1

# Show the first error of each failed seed
for log in "$out"/seed_*.log; do
  [ -e "$log" ] || continue
  echo "$(basename "$log" .log): $(grep -m 1 -E "Error|FAIL" "$log" || tail -n 1 "$log")"
done

if [ "$status" -ne 0 ]; then
  echo "reset seeds: FAIL"
  exit 1
fi
echo "reset seeds: PASS, $total seeds"
