#!/usr/bin/env bash
# ==============================================================================
# reset_ports.sh  Port registers at the edges at which each reset acts (RTL)
# ==============================================================================
# Builds tests/reset/reset_ports_tb.sv with the RTL that a design file names,
# once for LIST_DEPTH 64 and once for 128, and runs both. With --fault, the
# RTL is copied and the patch applied to the copy first.
set -Eeuo pipefail

usage="usage: scripts/reset_ports.sh [--fault PATCH] [DESIGN.json]"

# Exit status 1 is kept for a failed check; every other failure gives 2.
fail() {
    echo "reset_ports: $*" >&2
    exit 2
}
trap 'fail "command failed at line $LINENO"' ERR

fault=""
if [ "${1:-}" = "--fault" ]; then
    [ $# -ge 2 ] || fail "$usage"
    fault=$(realpath -e "$2") || fail "missing $2"
    shift 2
fi
[ $# -le 1 ] || fail "$usage"
design=${1:-design.json}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator python3 patch timeout realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

harness=tests/reset/reset_ports_tb.sv
workload=tests/cases/workload
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$design" "$harness" "$workload/meta.hex" "$workload/stim.hex" "$sram_model" \
            "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing $file"
done

name=$(basename "$(dirname "$(realpath "$design")")")
[ "$design" = design.json ] && name=bsu
out=$root/build/reset_ports/$name
[ -n "$fault" ] && out=$root/build/reset_ports/fault_$(basename "$fault" .patch)
rm -rf "$out"
mkdir -p "$out"

# Source files, relative to the project's root; with a fault, those of a
# patched copy
sources=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
EOF
) || fail "cannot read $design"
if [ -n "$fault" ]; then
    copy=$out/src
    for path in $sources; do
        mkdir -p "$copy/$(dirname "$path")"
        cp "$path" "$copy/$path"
    done
    patch --batch --forward --fuzz=0 -p1 -d "$copy" -i "$fault" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; fail "$(basename "$fault") does not apply"; }
    grep -q "^Hunk" "$out/patch.log" && { cat "$out/patch.log"; fail "$(basename "$fault") needs an offset or fuzz"; }
    sources=$(for path in $sources; do echo "$copy/$path"; done)
    echo "reset_ports: $design with $(basename "$fault")"
else
    echo "reset_ports: $design"
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

status=0
for depth in 64 128; do
    dir=$out/depth$depth
    mkdir -p "$dir"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 2 \
        --top-module reset_ports_tb -GLIST_DEPTH=$depth --timescale 1ns/1ps \
        --x-assign 0 --x-initial 0 \
        -DFUNCTIONAL -DUNIT_DELAY= \
        -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$dir/obj" \
        "$root/$harness" $sources "$sram_model" \
        -v "$cell_models/primitives.v" -v "$cell_models/sky130_fd_sc_hd.v" \
        > "$dir/build.log" 2>&1 \
        || { tail -n 30 "$dir/build.log"; fail "LIST_DEPTH $depth: build failed, log in $dir/build.log"; }

    # The kit's SRAM model prints every access; those lines are dropped.
    run_status=0
    timeout 1200 "$dir/obj/Vreset_ports_tb" 2>&1 \
        | awk '!/^ *[0-9]+ (Reading|Writing) /' > "$dir/run.log" || run_status=$?
    [ "$run_status" -eq 0 ] || { tail -n 20 "$dir/run.log"; fail "LIST_DEPTH $depth: run failed ($run_status), log in $dir/run.log"; }
    grep "^reset_ports:" "$dir/run.log" || true
    if grep -q "^RESET PORTS PASS$" "$dir/run.log"; then
        echo "reset_ports: LIST_DEPTH $depth pass"
    elif grep -q "^RESET PORTS FAIL" "$dir/run.log"; then
        echo "reset_ports: LIST_DEPTH $depth FAIL"
        status=1
    else
        tail -n 20 "$dir/run.log"
        fail "LIST_DEPTH $depth: no result, log in $dir/run.log"
    fi
done

if [ "$status" -eq 0 ]; then
    echo "RESET PORTS PASS"
else
    echo "RESET PORTS FAIL"
fi
exit "$status"
