#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh : landing checks, one line of verdict per step
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
verdicts=build/ci/verdicts
: > "$verdicts"

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  $name" >> "$verdicts"
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        echo "FAIL  $name" >> "$verdicts"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# function
# The top's run, mutants included, takes about as long as all the other
# steps together, so it runs beside them on its own eight threads and its
# verdict is printed when it ends.
step top_function     signoff run signoff/spc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function -j 8 \
    > build/ci/top_function.verdict &
top_function=$!
step station_function signoff run signoff/spc_station.toml --only lock,design,bench,coverage --out build/ci/signoff_station_function -j 6

# partition through global placement, with the floorplan and scan targets.
# Its checks read the floorplan, the pins, the scan chains and the
# constraints, none of which the placement's quality changes, so CI places
# without the timing- and routability-driven iterations (19 of its 22
# minutes), in a build folder of its own that no flow stage reads.
CI_STATION=build/ci/spc_station
step station_place    make station-ci STATION_BUILD=$PWD/$CI_STATION STATION_CORES=6 \
    STATION_SETTINGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

# constraints and taps
step station_early    signoff run signoff/spc_station.toml --early $CI_STATION/results/3_3_place_gp.odb --out build/ci/signoff_station_early -j 8

# top netlist with the partition as a black box, and its constraints
step top_netlist      bash scripts/early/top_netlist.sh
step top_early        signoff run signoff/spc_top.toml --early build/early/spc_top.v --out build/ci/signoff_top_early -j 8

wait "$top_function"
cat build/ci/top_function.verdict

passed=$(grep -c '^PASS' "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
echo
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
