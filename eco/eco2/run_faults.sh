#!/bin/bash
# usage: eco/eco2/run_faults.sh SCRATCH_FOLDER
set -u

JOBS=${JOBS:-3}

if [ $# -ne 1 ]; then
  echo "usage: $0 SCRATCH_FOLDER" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
scratch=$(cd "$1" && pwd)
cd "$root"

patches="eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("grade/design.json"))["bench"]["plusargs"]))')
runs+=("+test=core_reset_flag +period_ns=1.0")

# the copy under test, with one fault patch or none
build() {
  local copy=$1
  local fault=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb "$copy/"
  for patch in $patches $fault; do
    patch -s -p1 -d "$copy" < "$patch" || return 1
  done
  python3 -c 'import json; d = json.load(open("grade/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    | sed "s#^build/1ghz/src/#$copy/#" > "$copy/files.f"
  echo "$root/sim/ICGx1_ASAP7_75t_R.v" >> "$copy/files.f"
  echo "$root/sim/fakeregfile_128x64.v" >> "$copy/files.f"
}

simulate() {
  local copy=$1
  local index=$2
  (cd "$copy" && timeout 300 "$root/tools/simulate_bench.sh" files.f henan_hist_tb ${runs[$index]} \
    > "run$index.log" 2>&1)
  echo $? > "$copy/run$index.rc"
}

# a run passes when it exits 0, its last line is BENCH PASS, and it printed no BENCH FAIL
passed() {
  local log=$1
  [ "$(cat "${log%.log}.rc")" = 0 ] && [ "$(grep -v '^ *$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
}

# one copy, every run, then a line with the runs failed and the first failure
judge() {
  local name=$1
  local fault=$2
  local copy=$scratch/$name
  local first=""
  failed=()
  if ! build "$copy" "$fault" > "$scratch/$name.build.log" 2>&1; then
    echo "$name: not built, see $scratch/$name.build.log"
    return 1
  fi
  for index in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
      wait -n
    done
    simulate "$copy" "$index" &
  done
  wait
  for index in "${!runs[@]}"; do
    if ! passed "$copy/run$index.log"; then
      failed+=("${runs[$index]% +period_ns=1.0}")
      if [ -z "$first" ]; then
        first=$(grep -m 1 "BENCH FAIL\|rror\|ssertion" "$copy/run$index.log" || tail -n 1 "$copy/run$index.log")
      fi
    fi
  done
  echo "$name ($3): ${#failed[@]} of ${#runs[@]} runs failed${first:+ (${failed[*]}), first: $first}"
}

status=0
if ! judge clean "" "no fault" || [ ${#failed[@]} -gt 0 ]; then
  echo "clean: the copy without a fault fails"
  status=1
fi
for fault in eco/eco2/faults/f*.patch; do
  name=$(basename "$fault" .patch)
  if ! judge "$name" "$fault" "$(head -n 1 "$fault")" || [ ${#failed[@]} -eq 0 ]; then
    echo "$name: survives"
    status=1
  fi
done
exit $status
