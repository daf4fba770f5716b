#!/bin/bash
# usage: rf64/run_faults.sh SCRATCH_FOLDER [FAULT_PATCH ...]
set -u

JOBS=${JOBS:-4}
export JOBS
export DESIGN=${DESIGN:-rf64/design.json}
export PATCHES=${PATCHES:-"eco/rtl.patch eco/tb.patch eco/reset_crossing/rtl.patch grade/rtl.patch eco/eco2/rtl.patch eco/reset_crossing/core_reset.patch eco/eco2/tb.patch lowpower/rtl.patch rf64/rtl.patch"}
export MODELS=${MODELS:-"sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_64x64.v"}
FUNC_SDC=${FUNC_SDC:-rf64/func.sdc}
WRAPPER_BENCH=${WRAPPER_BENCH:-"sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v rf64/wrapper_tb.sv"}
WRAPPER_ARGS=${WRAPPER_ARGS:-"+seed=1 +cycles=200000"}

if [ $# -lt 1 ] || [ -z "${SYNTH:-}" ] || [ -z "${TRACE:-}" ] || [ -z "${RELEASE_WRAPPER:-}" ]; then
  echo "usage: SYNTH=... TRACE=... RELEASE_WRAPPER=... $0 SCRATCH_FOLDER [FAULT_PATCH ...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
scratch=$(cd "$1" && pwd)
shift
cd "$root"
if [ ! -f "$RELEASE_WRAPPER" ]; then
  echo "missing $RELEASE_WRAPPER" >&2
  exit 2
fi

faults=("$@")
if [ ${#faults[@]} -eq 0 ]; then
  faults=(rf64/faults/[0-9]*.patch)
fi
names=(clean)
for fault in "${faults[@]}"; do
  names+=("$(basename "$fault" .patch)")
done
start=$SECONDS

# bench: release 1.6's fault script builds each copy (scratch/bench/NAME) and runs the design
# file's runs on it. Its own verdict knows no test-only fault, so only its lines are used.
lowpower/run_faults.sh "$scratch/bench" "${faults[@]}" > "$scratch/bench.log" 2>&1
bench_seconds=$((SECONDS - start))

# a copy that a patch did not apply to is left half built, so the other checks skip it
built() {
  grep -q "^$1 (.*runs failed" "$scratch/bench.log"
}

# side by side: the copy's wrapper, renamed, against release 1.4's
side_by_side() {
  local name=$1
  local folder=$scratch/wrapper/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! built "$name"; then
    echo "no copy" > "$folder/sim.log"
    echo 2 > "$folder/sim.rc"
    return
  fi
  sed 's/^module hist_sram\b/module hist_sram_split/' "$scratch/bench/$name/rtl/hist_sram.v" > "$folder/hist_sram_split.v"
  printf '%s\n' "$root/$RELEASE_WRAPPER" "$folder/hist_sram_split.v" "$scratch/bench/$name/rtl/clock_gate.v" \
    $(printf "$root/%s\n" $WRAPPER_BENCH) > "$folder/files.f"
  (cd "$folder" && timeout 300 "$root/tools/simulate_bench.sh" files.f wrapper_tb $WRAPPER_ARGS > sim.log 2>&1)
  echo $? > "$folder/sim.rc"
}

for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  side_by_side "$name" &
done
wait

# trace: each copy synthesized, then every SRAM clock gate's test enable traced to scan_en
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
source_folder=$(dirname "$(dirname "${design_files[0]}")")
for name in "${names[@]}"; do
  folder=$scratch/trace/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! built "$name"; then
    echo "no copy" > "$folder/trace.log"
    echo 2 > "$folder/trace.rc"
    continue
  fi
  copy_files=("${design_files[@]/#$source_folder/$scratch/bench/$name}")
  if ! $SYNTH "$folder" henan_hist "$FUNC_SDC" "${copy_files[@]}" > "$folder/synth.log" 2>&1; then
    echo "synthesis failed, see $folder/synth.log" > "$folder/trace.log"
    echo 2 > "$folder/trace.rc"
    continue
  fi
  $TRACE --netlist "$folder/henan_hist.v" --report "$folder/trace.rpt" > "$folder/trace.log" 2>&1
  echo $? > "$folder/trace.rc"
done

# verdicts: pass, fail, or error where the check could not run
bench_verdict() {
  local line
  line=$(grep -m 1 "^$1 (" "$scratch/bench.log")
  if [[ "$line" =~ \):\ ([0-9]+)\ of\ ([0-9]+)\ runs\ failed ]]; then
    if [ "${BASH_REMATCH[1]}" = 0 ]; then
      echo "pass"
    else
      echo "fail ${BASH_REMATCH[1]}/${BASH_REMATCH[2]}"
    fi
  else
    echo "error"
  fi
}

side_verdict() {
  local folder=$scratch/wrapper/$1
  local rc
  rc=$(cat "$folder/sim.rc" 2>/dev/null)
  if [ "$rc" = 0 ] && grep -q '^WRAPPER PASS' "$folder/sim.log"; then
    echo "pass"
  elif [ "$rc" = 1 ] && grep -q '^WRAPPER FAIL: [0-9]* mismatches' "$folder/sim.log"; then
    echo "fail $(sed -n 's/^WRAPPER FAIL: \([0-9]*\) mismatches.*/\1/p' "$folder/sim.log")"
  else
    echo "error"
  fi
}

trace_verdict() {
  local folder=$scratch/trace/$1
  local rc
  rc=$(cat "$folder/trace.rc" 2>/dev/null)
  if [ "$rc" = 0 ] && grep -q '^TEST ENABLE PASS' "$folder/trace.log"; then
    echo "pass"
  elif [ "$rc" = 1 ] && grep -q '^TEST ENABLE FAIL' "$folder/trace.log"; then
    echo "fail $(sed -n 's/^TEST ENABLE FAIL (\([0-9]*\) fault.*/\1/p' "$folder/trace.log")"
  else
    echo "error"
  fi
}

status=0
table=$scratch/faults.txt
printf '%-28s %-9s %-10s %-13s %-8s %s\n' fault kind bench side-by-side trace verdict > "$table"
for index in "${!names[@]}"; do
  name=${names[$index]}
  if [ "$name" = clean ]; then
    title="the copy without a fault"
  else
    title=$(head -n 1 "${faults[$((index - 1))]}")
  fi
  case "$title" in
    "power only"*) kind=power ;;
    "test only"*) kind=test ;;
    "the copy"*) kind=none ;;
    *) kind=function ;;
  esac
  bench=$(bench_verdict "$name")
  side=$(side_verdict "$name")
  trace=$(trace_verdict "$name")

  # A power-only fault changes which edges reach the files and must pass all three. A test-only
  # fault must pass the bench and the side-by-side run and fail the trace. A function fault must
  # fail the bench or the side-by-side run.
  if [ "$bench" = error ] || [ "$side" = error ] || [ "$trace" = error ]; then
    verdict="not checked"
    status=1
  elif [ $kind = none ] || [ $kind = power ]; then
    if [ "$bench $side $trace" = "pass pass pass" ]; then
      verdict=$([ $kind = none ] && echo "passes" || echo "power only, passes all three")
    else
      verdict=$([ $kind = none ] && echo "fails" || echo "power only, yet fails a check")
      status=1
    fi
  elif [ $kind = test ]; then
    if [ "$bench $side" = "pass pass" ] && [ "${trace%% *}" = fail ]; then
      verdict="caught by the trace only"
    else
      verdict="test only, yet not as expected"
      status=1
    fi
  elif [ "${bench%% *}" = fail ] && [ "${side%% *}" = fail ]; then
    verdict="caught by both"
  elif [ "${side%% *}" = fail ]; then
    verdict="caught by the side-by-side run only"
  elif [ "${bench%% *}" = fail ]; then
    verdict="caught by the bench only"
  else
    verdict="survives"
    status=1
  fi
  printf '%-28s %-9s %-10s %-13s %-8s %s\n' "$name" $kind "$bench" "$side" "$trace" "$verdict" >> "$table"
done

{
  echo
  echo "bench: failed runs of the design file's runs; side-by-side: mismatching cycles; trace: gates"
  echo "whose test enable does not reach scan_en, on the synthesized netlist"
  echo
  grep -h "^[0-9a-z-]* (.*runs failed" "$scratch/bench.log"
  echo
  echo "$bench_seconds s for the bench runs, $((SECONDS - start)) s in all, $JOBS runs side by side"
  if [ $status = 0 ]; then
    echo "WRAPPER FAULTS PASS"
  else
    echo "WRAPPER FAULTS FAIL"
  fi
} >> "$table"
cat "$table"
exit $status
