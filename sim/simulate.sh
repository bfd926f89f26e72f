#!/bin/sh
# =============================================================================
# simulate.sh : compile, run and judge one Icarus simulation
# =============================================================================

# Arguments: name, folder, time limit in seconds, iverilog arguments, then --
# and the plusargs
name=$1
folder=$2
seconds=$3
shift 3

compile=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    compile="$compile $1"
    shift
done
[ $# -gt 0 ] && shift

verdict() {
    echo "$name: $1"
    [ "$1" = "${1#FAIL}" ]
    exit $?
}

mkdir -p "$folder" || verdict "FAIL (no folder $folder)"
start=$(date +%s)

# Compile
# shellcheck disable=SC2086
if ! iverilog -g2005 -o "$folder/sim.vvp" $compile > "$folder/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$folder/compile.log" | head -20
    verdict "FAIL (compile error, $folder/compile.log)"
fi

# Run
timeout "$seconds" vvp -n "$folder/sim.vvp" "$@" > "$folder/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -v "\$finish called" "$folder/sim.log" | tail -40

# Verdict
# Only a run that ends in time, prints no FAIL and ends on a PASS line passes
if [ $status -eq 124 ]; then
    verdict "FAIL (time-out after $seconds s)"
elif [ $status -ne 0 ]; then
    verdict "FAIL (simulator exit status $status)"
elif grep -q "FAIL" "$folder/sim.log"; then
    verdict "FAIL (see $folder/sim.log, $elapsed s)"
elif ! grep -v "\$finish called" "$folder/sim.log" | tail -1 | grep -q " PASS"; then
    verdict "FAIL (no verdict line, $folder/sim.log)"
fi
verdict "PASS ($elapsed s)"
