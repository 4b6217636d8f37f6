#!/usr/bin/env bash
# Four-state bench run for access and load counts, with poppy

set -u
build=${1:?build folder}
top=${2:?bench top}
seed=${3:?seed}
list=${4:?file list}
shift 4
mkdir -p "$build"

# Compile and run at once; the cache keeps the compiled design between runs
exec poppy sim -f "$list" -nospecify --top "$top" --seed "$seed" --timescale 1ns/1ps \
    --threads 2 --build-threads 2 --cache "$build/cache" "$@"
