#!/bin/bash
# usage: tools/simulate_bench.sh FILE_LIST TOP [PLUSARGS ...]
# one four-state run of a testbench, seed 1, from the folder that the file list's paths start in
set -u
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 4 "$@"
