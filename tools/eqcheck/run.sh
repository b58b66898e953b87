#!/usr/bin/env bash
# Prove a gate netlist equal to the RTL reference with eqcheck.
# usage: run.sh OUT NETLIST REFERENCE STAGES LIBERTY...
# INSERTED_OUTPUTS names the outputs that the reference lacks; THREADS and WALL_S bound the run.
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: $0 OUT NETLIST REFERENCE STAGES LIBERTY..." >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1 netlist=$2 reference=$3 stages=$4
shift 4

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

removed=()
for port in ${INSERTED_OUTPUTS:-}; do
    removed+=(--port "$port")
done
if [ ${#removed[@]} -gt 0 ]; then
    python3 "$root/scripts/remove_output.py" "$netlist" "$out/in/netlist.v" --top ceibo_iqc "${removed[@]}"
else
    cp "$netlist" "$out/in/netlist.v"
fi
cp "$reference" "$out/in/reference.v"
cp "$reference.boxes" "$out/in/reference.v.boxes"
cp -r "$stages" "$out/in/stages"

liberty=$(printf "'%s', " "$@")
sed -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|${THREADS:-4}|" \
    -e "s|@WALL@|${WALL_S:-1200}|" \
    "$here/job.yaml.in" > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || echo "no verdict in $out/run.log"
exit $status
