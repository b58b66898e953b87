#!/bin/sh
# Compile and run one testbench in the simulator: run.sh FILES.f TOP LOG [PLUSARGS ...]
# SIM_SEED sets the seed, SIM_RANDOM_START=MODULE starts that module's state at random.
set -e
files=$1
top=$2
log=$3
shift 3

seed=${SIM_SEED:-1}
set -- -f "$files" --top "$top" -nospecify --seed "$seed" --threads "${SIM_THREADS:-1}" "$@"
if [ -n "$SIM_RANDOM_START" ]; then
    set -- --two-state="random:$seed" --two-state-module "$SIM_RANDOM_START" "$@"
fi

"${SIM_EXE:-poppy}" sim "$@" > "$log" 2>&1
