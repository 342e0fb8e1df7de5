#!/usr/bin/env bash
# Partition views against flat timing: run.sh [CORNER...] (default SS FF), or run.sh fault
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA=${STA:-sta}
out=${COMPARE_OUT:-build/view_compare}
session_timeout=${COMPARE_TIMEOUT:-1800}
fault_class=interval_start
fault_check=hold
fault_ps=100

# inputs named in the environment win over the defaults of each corner
unit_spef_given=${COMPARE_UNIT_SPEF:-}
partition_spef_given=${COMPARE_PARTITION_SPEF:-}
partition_view_given=${COMPARE_PARTITION_VIEW:-}

usage() {
    echo "usage: $0 [SS|TT|FF...]   or   $0 fault" >&2
    exit 2
}

# The flow extracts one SPEF for every corner, so final.spef stands in where a level has none of the corner's own.
default_spef() {
    local base=build/$1/final corner=$2
    if [[ ! -f ${base}_$corner.spef && -f $base.spef ]]; then
        echo "$base.spef"
    else
        echo "${base}_$corner.spef"
    fi
}

set_inputs() {
    local corner=$1
    export COMPARE_CORNER=$corner
    export COMPARE_UNIT_NETLIST=${COMPARE_UNIT_NETLIST:-build/eru/final.v}
    export COMPARE_PARTITION_NETLIST=${COMPARE_PARTITION_NETLIST:-build/rate_partition/final.v}
    export COMPARE_SDC=${COMPARE_SDC:-constraints/eru/func.sdc}
    export COMPARE_UNIT_SPEF=${unit_spef_given:-$(default_spef eru "$corner")}
    export COMPARE_PARTITION_SPEF=${partition_spef_given:-$(default_spef rate_partition "$corner")}
    # the views that the unit's sign-off reads, with the hold margins by pin class
    partition_view=${partition_view_given:-build/rate_partition/views/rate_partition_margined_$corner.lib}
}

# One sta session: side, folder, name of its files, and the view it reads
session() {
    local side=$1 dir=$2 name=$3 view=${4:-$partition_view}
    rm -f "$dir/$name.txt"
    COMPARE_SIDE=$side COMPARE_PARTITION_VIEW=$view \
        COMPARE_REPORT=$dir/$name.txt COMPARE_PATHS=$dir/${name}_paths.txt \
        timeout "$session_timeout" "$STA" -no_init -no_splash -threads 1 -exit "$here/view_compare.tcl" \
        > "$dir/$name.log" 2>&1
    local status=$?
    if (( status == 124 )); then
        echo "FAIL: the $name session timed out after $session_timeout s" | tee -a "$dir/$name.log"
    elif (( status != 0 )); then
        echo "FAIL: the $name session ended with status $status: $(grep '^FAIL:' "$dir/$name.log" | tail -n 1)"
    fi
    return $status
}

# view and flat side by side, then the comparison
run_corner() {
    local corner=$1 dir=$out/$1
    mkdir -p "$dir"
    set_inputs "$corner"
    session view "$dir" view &
    local view_pid=$!
    session flat "$dir" flat &
    local flat_pid=$!
    wait $view_pid
    wait $flat_pid
    python3 "$here/compare.py" compare "$corner" "$dir/view.txt" "$dir/flat.txt" "$dir/table.txt"
}

# A copy of the SS view with one class's hold arcs made kinder must be caught in that class's rows.
run_fault() {
    local corner=SS dir=$out/fault
    mkdir -p "$dir"
    set_inputs "$corner"
    [[ -f $partition_view ]] || { echo "FAIL: missing file $partition_view"; return 1; }
    python3 "$here/compare.py" plant "$partition_view" "$dir/rate_partition_fault.lib" \
        --pin "$fault_class" --check "$fault_check" --ps "$fault_ps" || return 1

    session view "$dir" view &
    local view_pid=$!
    session flat "$dir" flat &
    local flat_pid=$!
    wait $view_pid
    wait $flat_pid
    session view "$dir" view_fault "$dir/rate_partition_fault.lib"

    python3 "$here/compare.py" fault "$corner" "$dir/view.txt" "$dir/view_fault.txt" "$dir/flat.txt" \
        "$dir/table.txt" --class "$fault_class" --check "$fault_check" --ps "$fault_ps"
}

case ${1:-} in
    fault)
        (( $# == 1 )) || usage
        run_fault
        ;;
    *)
        corners=("$@")
        (( ${#corners[@]} )) || corners=(SS FF)
        failed=0
        for corner in "${corners[@]}"; do
            [[ $corner =~ ^(SS|TT|FF)$ ]] || usage
        done
        for corner in "${corners[@]}"; do
            run_corner "$corner" || failed=1
        done
        exit $failed
        ;;
esac
