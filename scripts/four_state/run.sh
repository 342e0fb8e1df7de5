#!/usr/bin/env bash
# Four-state netlist simulations in Icarus Verilog
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
export TMPDIR=/tmp
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TIME_LIMIT=${FOUR_STATE_TIME_LIMIT:-3600}
MACRO_MODEL=$root/rtl/macro/fakeregfile_128x64.v

default_netlist() {
    if [ -f "$1/final.v" ]; then echo "$1/final.v"; else echo "$1/6_placed.v"; fi
}

fail() {
    echo "FAIL: $*" >&2
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

usage="usage: run.sh reset-partition [PARTITION] | reset-unit [UNIT [PARTITION]] | clamp [UNIT [PARTITION]]
       run.sh fault-reset-partition [PARTITION] | fault-reset-unit [UNIT [PARTITION]] | fault-clamp [UNIT [PARTITION]]"

mode=${1:-}
[ -n "$mode" ] || fail "no mode given
$usage"
shift
case $mode in
    reset-partition|fault-reset-partition)
        partition=${1:-${PARTITION_NETLIST:-$(default_netlist "$root/build/rate_partition")}}
        unit=""
        ;;
    reset-unit|clamp|fault-reset-unit|fault-clamp)
        unit=${1:-${UNIT_NETLIST:-$(default_netlist "$root/build/eru")}}
        partition=${2:-${PARTITION_NETLIST:-$(default_netlist "$root/build/rate_partition")}}
        ;;
    *)
        fail "unknown mode $mode
$usage"
        ;;
esac
out=${FOUR_STATE_OUT:-$root/build/four_state/$mode}
mkdir -p "$out"
out=$(cd "$out" && pwd)
absolute() {
    [ -f "$1" ] || fail "no netlist $1"
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

partition=$(absolute "$partition")
[ -z "$unit" ] || unit=$(absolute "$unit")
[ -f "$MACRO_MODEL" ] || fail "no macro model $MACRO_MODEL"
echo "mode $mode"
echo "partition netlist $partition"
[ -z "$unit" ] || echo "unit netlist $unit"

netlist_tool() {
    python3 "$here/netlist.py" "$@"
}

# Simulation copy of a netlist whose flop D and clock gate ENA inputs take the exact value
# of the logic window in front of them, so that reconvergent X is not reported as unknown.
exact_copy() {
    local folder=$1 netlist=$2 name=$3
    netlist_tool exact --flow-home "$FLOW_HOME" --output "$folder/$name.exact.v" "$netlist" \
        >"$folder/$name.exact.log" 2>&1 || fail "exact copy of $netlist: $(cat "$folder/$name.exact.log")"
    sed 's/^/  /' "$folder/$name.exact.log" >&2
    echo "$folder/$name.exact.v"
}

# Cell models of every netlist in the run; cells.v.files lists them for iverilog.
cell_models() {
    local folder=$1
    shift
    rm -f "$folder/cells.v.files"
    netlist_tool cells --flow-home "$FLOW_HOME" --output "$folder/cells.v" "$@" >"$folder/cells.log" 2>&1 \
        || fail "cell models: $(cat "$folder/cells.log")"
    models=$(sed 's/^/-l /' "$folder/cells.v.files")
}

# compile FOLDER ROOTS -- SOURCES...
compile() {
    local folder=$1 roots=$2
    shift 2
    local tops=()
    for top in $roots; do tops+=(-s "$top"); done
    if ! iverilog -g2012 -o "$folder/sim.vvp" "${tops[@]}" -I "$folder" "$@" >"$folder/compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$folder/compile.log" | tail -20 >&2
        fail "compile in $folder"
    fi
}

# simulate FOLDER LOG PLUSARGS...: returns 0 on PASS, 1 on FAIL, 2 when the run gave no verdict
simulate() {
    local folder=$1 log=$2
    shift 2
    local status=0
    local start=$SECONDS
    (cd "$folder" && timeout "$TIME_LIMIT" vvp -n sim.vvp "$@" >"$log" 2>&1) || status=$?
    echo "  $(basename "$log" .log): $((SECONDS - start)) s"
    grep -E "^(PASS|FAIL|NOTE|checked|registers|rate outputs|power_down_ack|scan_out|unknown outputs|[0-9]+ descriptors)" "$folder/$log" \
        | head -40 | sed 's/^/    /'
    if [ "$status" -eq 124 ]; then
        echo "    time-out after $TIME_LIMIT s"
        return 2
    fi
    if grep -q "^PASS " "$folder/$log"; then
        return 0
    fi
    if grep -qE "^FAIL [a-z_ ]+: [0-9]+ errors" "$folder/$log"; then
        return 1
    fi
    return 2
}

# unknown outputs and the registers whose ring answers were wrong, one a line
unknown_outputs() {
    {
        grep "^unknown outputs:" "$1" | sed 's/^unknown outputs://' | tr -s ' ' '\n'
        grep -o "ring answer to [0-9a-f]*" "$1" | sed 's/ring answer to /ring_answer_/'
    } | sed '/^$/d' | sort -u
}

# partition bench on one netlist
partition_run() {
    local folder=$1 netlist=$2
    mkdir -p "$folder"
    netlist_tool probes --module rate_partition --prefix dut --name PARTITION \
        --output "$folder/partition_probes.vh" "$netlist" >/dev/null || fail "probes of $netlist"
    cell_models "$folder" "$netlist"
    local exact
    exact=$(exact_copy "$folder" "$netlist" partition) || fail "exact copy in $folder"
    # shellcheck disable=SC2086
    compile "$folder" partition_reset_tb $models "$MACRO_MODEL" "$exact" "$here/partition_reset_tb.sv"
    simulate "$folder" reset.log
}

# unit bench with the partition netlist
unit_reset_run() {
    local folder=$1 unit_netlist=$2 partition_netlist=$3
    mkdir -p "$folder"
    cell_models "$folder" "$unit_netlist" "$partition_netlist"
    local unit_exact partition_exact
    unit_exact=$(exact_copy "$folder" "$unit_netlist" unit) || fail "exact copy in $folder"
    partition_exact=$(exact_copy "$folder" "$partition_netlist" partition) || fail "exact copy in $folder"
    # shellcheck disable=SC2086
    compile "$folder" "unit_tb four_state_power" $models "$MACRO_MODEL" "$partition_exact" "$unit_exact" "$here/unit_tb.sv"
    simulate "$folder" reset.log +scenario=reset
}

# unit bench with partition stubs, one log per scenario
clamp_run() {
    local folder=$1 unit_netlist=$2 partition_netlist=$3
    shift 3
    mkdir -p "$folder"
    netlist_tool stub --output "$folder/rate_partition_stub.v" "$partition_netlist" >/dev/null \
        || fail "stub from $partition_netlist"
    cell_models "$folder" "$unit_netlist"
    local unit_exact
    unit_exact=$(exact_copy "$folder" "$unit_netlist" unit) || fail "exact copy in $folder"
    # shellcheck disable=SC2086
    compile "$folder" "unit_tb four_state_power" $models "$folder/rate_partition_stub.v" "$unit_exact" "$here/unit_tb.sv"
    local result=0 status
    for scenario in "$@"; do
        status=0
        simulate "$folder" "$scenario.log" "+scenario=$scenario" || status=$?
        [ "$status" -le "$result" ] || result=$status
    done
    return "$result"
}

# A fault run passes only when the bench ran to its verdict and rejected the copy, with an
# unknown output that the clean netlist does not show where a clean log is given.
expect_rejected() {
    local status=$1 log=$2 clean_log=${3:-}
    if [ "$status" -eq 2 ]; then
        echo "  fault run gave no verdict"
        return 1
    fi
    if [ "$status" -eq 0 ]; then
        echo "  fault not detected"
        return 1
    fi
    if [ -n "$clean_log" ]; then
        local added
        added=$(comm -13 <(unknown_outputs "$clean_log") <(unknown_outputs "$log") | tr '\n' ' ')
        if [ -z "$added" ]; then
            echo "  fault run shows no unknown output beyond the clean netlist"
            return 1
        fi
        echo "  unknown only with the fault: $added"
    fi
    echo "  rejected"
    return 0
}

start=$SECONDS
result=0
case $mode in
    reset-partition)
        partition_run "$out" "$partition" || result=$?
        ;;

    reset-unit)
        unit_reset_run "$out" "$unit" "$partition" || result=$?
        ;;

    clamp)
        clamp_run "$out" "$unit" "$partition" clamp_off clamp_cycle || result=$?
        ;;

    fault-reset-partition)
        misses=0
        echo "fault 1"
        netlist_tool fault gate-low --module rate_partition --target 'u_slice_2\.u_allocator\.u_clock_gate' \
            --output "$out/gate_low.v" "$partition" | sed 's/^/  /'
        status=0
        partition_run "$out/gate_low" "$out/gate_low.v" || status=$?
        expect_rejected "$status" "$out/gate_low/reset.log" || misses=$((misses + 1))
        echo "fault 2"
        netlist_tool fault reset-cut --module rate_partition --target 'u_sequencer\.running\$' \
            --reset '^reset_n\$' --output "$out/reset_cut.v" "$partition" | sed 's/^/  /'
        status=0
        partition_run "$out/reset_cut" "$out/reset_cut.v" || status=$?
        expect_rejected "$status" "$out/reset_cut/reset.log" || misses=$((misses + 1))
        [ "$misses" -eq 0 ] || result=1
        ;;

    fault-reset-unit)
        echo "clean netlist"
        status=0
        unit_reset_run "$out/clean" "$unit" "$partition" || status=$?
        [ "$status" -ne 2 ] || fail "clean unit run gave no verdict"
        echo "fault"
        netlist_tool fault reset-cut --module eru --target 'u_cell_fifo\.count\[0\]\$' \
            --reset 'u_core_reset\.stage2\$' --output "$out/reset_cut.v" "$unit" | sed 's/^/  /'
        status=0
        unit_reset_run "$out/reset_cut" "$out/reset_cut.v" "$partition" || status=$?
        expect_rejected "$status" "$out/reset_cut/reset.log" "$out/clean/reset.log" || result=1
        ;;

    fault-clamp)
        echo "clean netlist"
        status=0
        clamp_run "$out/clean" "$unit" "$partition" clamp_off || status=$?
        [ "$status" -ne 2 ] || fail "clean clamp run gave no verdict"
        echo "fault"
        netlist_tool fault clamp-open --module eru --target u_partition_3 --output-pin 'drop_pulse[1]' \
            --output "$out/clamp_open.v" "$unit" | sed 's/^/  /'
        status=0
        clamp_run "$out/clamp_open" "$out/clamp_open.v" "$partition" clamp_off || status=$?
        expect_rejected "$status" "$out/clamp_open/clamp_off.log" "$out/clean/clamp_off.log" || result=1
        ;;
esac

echo "$mode: $((SECONDS - start)) s"
if [ "$result" -eq 0 ]; then
    echo "PASS $mode"
    exit 0
fi
[ "$result" -eq 2 ] && echo "FAIL $mode: a run gave no verdict" || echo "FAIL $mode"
exit 1
