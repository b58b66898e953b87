#!/bin/sh
# Core-cycle timing of the frame end, the solve reads and tap_busy in releases 1.0 and 4.0: run.sh OUT LOWPOWER
# LOWPOWER is release 4.0's patched copy of the sources (make lowpower-sources).
set -e
cd "$(dirname "$0")/../.."
[ $# -eq 2 ] && [ -d "$2/rtl" ] || { echo "usage: run.sh OUT LOWPOWER, with release 4.0's patched copy in LOWPOWER"; exit 1; }
mkdir -p "$1"
out=$(cd "$1" && pwd)
probe=tests/timing_probe
phases="0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0 1.1 1.15"

# Sources of both releases
for release in 1.0 4.0; do
    rm -rf "${out:?}/$release"
    mkdir -p "$out/$release/tests/cases" "$out/$release/$probe"
done
cp -r rtl tb model "$out/1.0/"
cp -r tests/cases/workload tests/cases/settings tests/cases/single tests/cases/saturate "$out/1.0/tests/cases/"
cp -r "$2/rtl" "$2/tb" "$2/model" "$out/4.0/"
cp -r "$2/tests/cases/." "$out/4.0/tests/cases/"
for release in 1.0 4.0; do
    patch -d "$out/$release" -p1 -s --no-backup-if-mismatch < $probe/bench.patch \
        || { echo "$probe/bench.patch does not apply to release $release"; exit 1; }
    cp $probe/probe.svh "$out/$release/$probe/"
done

# Benches
# Each release's own tb/run.sh builds its bench, with that release's defines, and runs the single test. The C++ is
# compiled at -O0, because release 4.0's bench holds one 7 MB file that takes about 40 minutes at the default -Os.
# Both levels were seen to write the same probe logs.
for release in 1.0 4.0; do
    MAKEFLAGS=OPT_FAST=-O0 BENCH_BUILD="$out/$release/bench" BENCH_THREADS=4 "$out/$release/tb/run.sh" \
        "+test=single +probe=single_0.3.log" || { echo "release $release: the bench build or its single run failed"; exit 1; }
done

# Workload runs
# Every phase of lb_clk runs once as it is and once with the FIFO drained ahead of the chip-end beats (+end_gap=3).
for release in 1.0 4.0; do
    for phase in $phases; do
        echo "$release $phase 0"
        echo "$release $phase 3"
    done
done | xargs -P 4 -n 3 sh -c '
    cd "$0/$1"
    name=workload_$2
    [ "$3" = 0 ] || name=${name}_gap$3
    bench/obj/bench +test=workload +period_ns=0.889 +lb_start_ns=$2 +end_gap=$3 +probe=$name.log > bench/$name.out 2>&1 || true
    if ! grep -q "^BENCH PASS" bench/$name.out || grep -q -E "%Error|BENCH FAIL" bench/$name.out; then
        echo "release $1: $name failed, see $0/$1/bench/$name.out"
        exit 1
    fi' "$out" || { echo "a workload run failed"; exit 1; }

# Figures
logs() {
    echo "$out/$1/single_0.3.log"
    for phase in $phases; do
        echo "$out/$1/workload_$phase.log $out/$1/workload_${phase}_gap3.log"
    done
}
# shellcheck disable=SC2046
python3 $probe/analyze.py --release 1.0 $(logs 1.0) --release 4.0 $(logs 4.0) \
    --expect stream_end=483:484 \
    --expect take_511=7:8 \
    --expect take_16383=7:8 \
    --expect solve_read=135:136 \
    --expect 1.0:first_pass=288:290 \
    --expect 4.0:first_pass=577:585 \
    --expect 1.0:gap_63=25:26 \
    --expect 4.0:gap_63=314:321 \
    --expect hold=0 \
    --expect busy_stream=0 \
    --expect busy_pass=0
