#!/bin/bash
set -euo pipefail

synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
results=$(realpath "$1")
work=$(realpath --relative-to="$results" "$(dirname "$2")")
netlist=$(basename "$2")
stages=$(realpath --relative-to="$results" "$SYNTH_STAGES")
project=$PWD

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real results folder with every input one level below
cd "$results"
[ -f "$work/$netlist" ] || { echo "equiv: no netlist $work/$netlist"; exit 1; }
[ "$(dirname "$work")" = . ] || { echo "equiv: $work is not one level below $results"; exit 1; }
[ -d "$stages" ] || { echo "equiv: no synthesis stages in $stages"; exit 1; }

# reference from the RTL, without the ports that only the netlist has
removed=()
for port in ${REMOVED_PORTS:-}; do
    removed+=(--remove-port "$port")
done
(cd "$project" && $synth_tool ref --top "$TOP" --lib "$SLOW_LIB" --lib "$MACRO_SLOW_LIB" \
    -o "$results/$work/reference.v" --findings "$results/$work/findings.txt" "${removed[@]}" $RTL_FILES) \
    > $work/reference.log 2>&1 || { tail -n 20 $work/reference.log; echo "equiv: the reference was not written"; exit 1; }

# job
quote() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "$out"; }
read -ra clocks <<< "$CLOCK_PORTS"
sed -e "s|@WORK@|$work|g" -e "s|@NETLIST@|$netlist|" -e "s|@TOP@|$TOP|" \
    -e "s|@LIBRARIES@|$(quote "$SLOW_LIB" "$MACRO_SLOW_LIB")|" -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@HINTS@|$stages|" -e "s|@THREADS@|${EQUIV_THREADS:-8}|" -e "s|@WALL_S@|${EQUIV_WALL_S:-600}|" \
    "$project/tools/equiv_job.yaml" > $work/job.yaml

# glitches and crossings go unchecked between the two clocks
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> $work/job.yaml
fi
if [ -n "${HELD_INPUTS:-}" ]; then
    held=""
    for entry in $HELD_INPUTS; do
        held+="${held:+, }${entry%%=*}: ${entry#*=}"
    done
    echo "constants: {$held}" >> $work/job.yaml
fi

# only exit 0 is a proof: 2 is no answer, which can hide a real difference
status=0
$equiv_tool --config $work/job.yaml > $work/run.log 2>&1 || status=$?
verdict=$(grep -o "Verdict: .*" $work/run.log | tail -n 1)
echo "equiv: exit $status, ${verdict:-no verdict in $work/run.log}"
exit $status
