#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing sessions by mode and corner
# ============================================================================

set -u

if [ $# -ne 5 ]; then
    echo "usage: $0 TOP_NETLIST TOP_PARASITICS LINK_NETLIST LINK_PARASITICS RESULTS" >&2
    exit 2
fi

top_netlist=$(realpath -m "$1")
top_parasitics=$(realpath -m "$2")
link_netlist=$(realpath -m "$3")
link_parasitics=$(realpath -m "$4")
results=$(realpath -m "$5")

root=$(cd "$(dirname "$0")/.." && pwd)
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS TT FF}
time_limit=${FLAT_TIME_LIMIT:-1800}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

mkdir -p "$results/liberty"
cd "$root" || exit 2

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose enable is held at 1 by
# case analysis, because of the when condition on its clock arc, and leaves
# the gated registers untimed. Run-time copies of the sequential views drop
# that condition.
liberty_files() {
    local corner=$1 vt files=""
    for vt in LVT RVT SLVT; do
        files+=" $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
        files+=" $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
        files+=" $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
        files+=" $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
        local sequential=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        if [ -r "$library/$sequential" ]; then
            sed '/^ *when : "(ENA) + (!ENA \* SE)";$/d' "$library/$sequential" > "$results/liberty/$sequential"
        fi
        files+=" $results/liberty/$sequential"
    done
    for sram in fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46; do
        files+=" $library/$sram.lib"
    done
    echo "$files"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# A Tcl error ends the session with its trace and without a verdict.
session_script=$results/session.tcl
cat > "$session_script" <<EOF
if {[catch {source $root/scripts/flat_timing.tcl} message]} {
    puts \$::errorInfo
    puts "FLAT FAIL \$::env(FLAT_MODE) \$::env(FLAT_CORNER): script error: \$message"
    exit 1
}
EOF

declare -A pids
started=$(date +%s)

for mode in $modes; do
    for corner in $corners; do
        log=$results/${mode}_${corner}.log
        FLAT_MODE=$mode FLAT_CORNER=$corner \
        FLAT_LIBERTY="$(liberty_files "$corner")" \
        FLAT_TOP_NETLIST=$top_netlist \
        FLAT_TOP_SPEF=$top_parasitics/$corner.spef \
        FLAT_LINK_NETLIST=$link_netlist \
        FLAT_LINK_SPEF=$link_parasitics/$corner.spef \
        FLAT_SDC=$root/constraints/d2d_top_$mode.sdc \
        FLAT_PARTITIONS=${FLAT_PARTITIONS:-8} \
        FLAT_REPORTS=$results/${mode}_${corner} \
            timeout "$time_limit" sta -no_splash -no_init -threads 1 -exit "$session_script" \
            > "$log" 2>&1 < /dev/null &
        pids[${mode}_${corner}]=$!
    done
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict=PASS
sessions=0
summary=$results/summary.txt
: > "$summary"

for mode in $modes; do
    for corner in $corners; do
        session=${mode}_${corner}
        wait "${pids[$session]}"
        status=$?
        log=$results/$session.log
        grep -a '^FLAT ' "$log" >> "$summary"
        sessions=$((sessions + 1))
        if [ $status -eq 124 ]; then
            echo "FLAT FAIL $mode $corner: timed out after $time_limit s" >> "$summary"
            verdict=FAIL
        elif ! grep -aq "^FLAT SESSION $mode $corner PASS$" "$log"; then
            if ! grep -aq "^FLAT SESSION $mode $corner " "$log"; then
                echo "FLAT FAIL $mode $corner: session ended without a verdict (exit $status), see $log" >> "$summary"
            fi
            verdict=FAIL
        elif [ $status -ne 0 ]; then
            echo "FLAT FAIL $mode $corner: session exit $status" >> "$summary"
            verdict=FAIL
        fi
    done
done

if [ $sessions -eq 0 ]; then
    echo "FLAT FAIL: no mode or corner was run" >> "$summary"
    verdict=FAIL
fi

echo "FLAT run_time_s $(( $(date +%s) - started ))" >> "$summary"
cat "$summary"
echo "FLAT TIMING $verdict"
[ "$verdict" = PASS ]
