#!/bin/bash
# usage: lowpower/run_faults.sh SCRATCH_FOLDER [FAULT_PATCH ...]
set -u

JOBS=${JOBS:-4}
DESIGN=${DESIGN:-lowpower/design.json}
PATCHES=${PATCHES:-"eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch lowpower/rtl.patch"}
MODELS=${MODELS:-"sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v"}

if [ $# -lt 1 ]; then
  echo "usage: $0 SCRATCH_FOLDER [FAULT_PATCH ...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
scratch=$(cd "$1" && pwd)
shift
cd "$root"

faults=("$@")
if [ ${#faults[@]} -eq 0 ]; then
  faults=(lowpower/faults/[0-9]*.patch)
fi

# design file: the copy's source folder, its sources and its runs
source_folder=$(python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(os.path.dirname(os.path.dirname(d["files"][0])))' "$DESIGN")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")

build() {
  local copy=$1
  local fault=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb "$copy/"
  for patch in $PATCHES $fault; do
    patch -s -p1 -d "$copy" < "$patch" || return 1
  done
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$DESIGN" \
    | sed "s#^$source_folder/#$copy/#" > "$copy/files.f"
  for model in $MODELS; do
    echo "$root/$model" >> "$copy/files.f"
  done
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

# every run of one copy, then a line with the runs failed and the first failure in run order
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
      failed+=("${runs[$index]% +period_ns=*}")
      if [ -z "$first" ]; then
        first=$(grep -m 1 "BENCH FAIL\|rror\|ssertion" "$copy/run$index.log" || tail -n 1 "$copy/run$index.log")
      fi
    fi
  done
  echo "$name ($3): ${#failed[@]} of ${#runs[@]} runs failed${first:+ (${failed[*]}), first: $first}"
}

status=0
start=$SECONDS
if ! judge clean "" "no fault" || [ ${#failed[@]} -gt 0 ]; then
  echo "clean: the copy without a fault fails"
  status=1
fi

# A fault whose title line starts with "power only" changes no function, only which edges reach
# the macro, so it must pass every run. Any other fault must fail at least one.
for fault in "${faults[@]}"; do
  name=$(basename "$fault" .patch)
  title=$(head -n 1 "$fault")
  if ! judge "$name" "$fault" "$title"; then
    status=1
  elif [ "${title#power only}" != "$title" ]; then
    if [ ${#failed[@]} -gt 0 ]; then
      echo "$name: a power-only fault fails a run"
      status=1
    fi
  elif [ ${#failed[@]} -eq 0 ]; then
    echo "$name: survives"
    status=1
  fi
done
echo "$((SECONDS - start)) s with $JOBS runs side by side"
exit $status
