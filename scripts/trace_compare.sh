#!/usr/bin/env bash
# ==============================================================================
# trace_compare.sh  Port traces of two RTL revisions, cycle by cycle
# ==============================================================================
set -Eeuo pipefail

usage="usage: scripts/trace_compare.sh REV | --fault PATCH"

# Exit status 1 is kept for a difference; every other failure gives 2.
fail() {
    echo "trace_compare: $*" >&2
    exit 2
}
trap 'fail "command failed at line $LINENO"' ERR

rev=""
fault=""
case "${1:-}" in
    --fault) [ $# -eq 2 ] || fail "$usage"; fault=$(realpath -e "$2") || fail "missing $2" ;;
    "" | -*) fail "$usage" ;;
    *)       [ $# -eq 1 ] || fail "$usage"; rev=$1 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator git python3 awk patch timeout tar realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

harness=tests/trace/trace_tb.sv
workload=tests/cases/workload
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$harness" "$workload/meta.hex" "$workload/config.hex" "$workload/stim.hex" \
            "$workload/expect.hex" "$sram_model" "$cell_models/primitives.v" \
            "$cell_models/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing $file"
done

out=$root/build/trace
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Build and run one revision
# ------------------------------------------------------------------------------

# build NAME SOURCE: the RTL named by SOURCE/design.json, with the harness
build() {
    local dir=$out/$1
    local source=$2
    local sources

    [ -f "$source/design.json" ] || fail "$1: no design.json in $source"
    sources=$(python3 - "$source" <<'EOF'
import json, os, sys
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))
for folder in design.get("inc", []):
    print("+incdir+" + os.path.join(source, folder))
for path in design["files"]:
    print(os.path.join(source, path))
EOF
    ) || fail "$1: cannot read $source/design.json"

    # The cell library holds one model per cell, each behind FUNCTIONAL and
    # UNIT_DELAY; with -v only the clock-gate cells that the RTL names are used.
    echo "trace_compare: building $1"
    rm -rf "$dir/obj"
    mkdir -p "$dir"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 2 \
        --top-module trace_tb --timescale 1ns/1ps \
        --x-assign 0 --x-initial 0 \
        -DFUNCTIONAL -DUNIT_DELAY= \
        -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$dir/obj" \
        "$root/$harness" $sources "$sram_model" \
        -v "$cell_models/primitives.v" -v "$cell_models/sky130_fd_sc_hd.v" \
        > "$dir/build.log" 2>&1 \
        || { tail -n 30 "$dir/build.log"; fail "$1: build failed, log in $dir/build.log"; }
}

# run NAME: the workload through the harness, into NAME/trace.txt
run() {
    local dir=$out/$1
    local status=0

    echo "trace_compare: running $1"
    rm -f "$dir/trace.txt" "$dir/run.log"

    # The kit's SRAM model prints every access; those lines are dropped.
    timeout 1800 "$dir/obj/Vtrace_tb" +trace="$dir/trace.txt" +case="$workload" 2>&1 \
        | awk '!/^ *[0-9]+ (Reading|Writing) /' > "$dir/run.log" || status=$?
    [ "$status" -eq 0 ] || { tail -n 20 "$dir/run.log"; fail "$1: run failed ($status), log in $dir/run.log"; }
    grep "^trace:" "$dir/run.log" | sed "s/^/  $1 /" || fail "$1: no summary in $dir/run.log"
    tail -n 1 "$dir/trace.txt" | grep -q "^# end " || fail "$1: trace is incomplete"
}

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

# Both sides take the harness and the workload from the working tree, so the
# RTL is all that differs.
if [ -n "$fault" ]; then
    reference=work
    reference_label="working tree"
    candidate=fault
    candidate_label="working tree with $(basename "$fault")"

    # Scratch copy of the working tree's RTL with the deliberate bug
    copy=$out/fault/src
    rm -rf "$copy"
    mkdir -p "$copy"
    cp design.json "$copy/"
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d.get("inc", [])))' \
        | while read -r path; do
            mkdir -p "$copy/$(dirname "$path")"
            cp -r "$path" "$copy/$path"
        done
    patch --batch --forward --silent -p1 -d "$copy" -i "$fault" \
        || fail "$(basename "$fault") does not apply to the working tree"

    build work "$root"
    build fault "$copy"
else
    commit=$(git rev-parse --verify --quiet "$rev^{commit}") || fail "unknown revision $rev"
    reference=ref
    reference_label=$rev
    candidate=work
    candidate_label="working tree"

    # Revision extracted from git, without touching the repository
    copy=$out/ref/src
    rm -rf "$copy"
    mkdir -p "$copy"
    git archive --format=tar "$commit" | tar -x -C "$copy"
    echo "trace_compare: $rev is $commit"

    build ref "$copy"
    build work "$root"
fi

run "$reference"
run "$candidate"

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Lines are read in step. The header names the port in each column, from the
# third on; the first two give the clock and its cycle.
status=0
awk -v other="$out/$candidate/trace.txt" -v left="$reference_label" -v right="$candidate_label" '
    FNR == 1 { split($0, header, " ") }
    {
        if ((getline line < other) <= 0) {
            printf "trace_compare: the %s trace ends at line %d, the %s trace goes on\n", right, NR, left
            finished = 1
            exit 1
        }
        if ($0 == line) {
            if ($1 == "clk") clk_cycles++
            if ($1 == "ring_clk") ring_cycles++
            next
        }
        if ($1 == "ring_clk")
            place = sprintf("ring_clk cycle %d, after clk cycle %d", $2, clk_cycles - 1)
        else
            place = sprintf("%s cycle %d", $1, $2)
        count = split(line, fields, " ")
        if ($1 != fields[1] || $2 != fields[2] || count != NF) {
            printf "trace_compare: traces out of step at line %d\n", NR
            finished = 1
            exit 1
        }
        printf "trace_compare: first difference at %s (trace line %d)\n", place, NR
        for (k = 3; k <= NF; k++)
            if ($k != fields[k])
                printf "  port %s: %s %s, %s %s\n", header[k + 1], left, $k, right, fields[k]
        finished = 1
        exit 1
    }
    END {
        if (finished)
            exit 1
        if ((getline line < other) > 0) {
            printf "trace_compare: the %s trace ends at line %d, the %s trace goes on\n", left, NR, right
            exit 1
        }
        printf "trace_compare: %d clk cycles and %d ring_clk cycles compared, traces identical\n", clk_cycles, ring_cycles
    }
' "$out/$reference/trace.txt" || status=$?

if [ -n "$fault" ]; then
    case $status in
        1) echo "trace_compare: the deliberate bug of $(basename "$fault") is caught"; exit 0 ;;
        0) echo "trace_compare: the deliberate bug of $(basename "$fault") went unnoticed"; exit 1 ;;
        *) fail "comparison failed ($status)" ;;
    esac
fi
exit "$status"
