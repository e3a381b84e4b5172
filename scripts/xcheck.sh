#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh  Four-state check of the control outputs after reset
# ==============================================================================
set -Eeuo pipefail

usage="usage: scripts/xcheck.sh [--fault PATCH]"

# Exit status 1 is kept for a failed check; every other failure gives 2.
fail() {
    echo "xcheck: $*" >&2
    exit 2
}
trap 'fail "command failed at line $LINENO"' ERR

fault=""
case "${1:-}" in
    --fault) [ $# -eq 2 ] || fail "$usage"; fault=$(realpath -e "$2") || fail "missing $2" ;;
    "")      ;;
    *)       fail "$usage" ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp yosys python3 patch timeout awk realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

bench=tests/xcheck/xcheck_tb.sv
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$bench" design.json "$sram_model" "$cell_models/primitives.v" \
            "$cell_models/sky130_fd_sc_hd.v" "$cell_models/sky130_fd_sc_hd__blackbox.v"; do
    [ -f "$file" ] || fail "missing $file"
done

out=$root/build/xcheck
mkdir -p "$out"
echo "xcheck: $(iverilog -V 2>&1 | awk 'NR == 1')"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

source_tree=$root
dir=$out/work
if [ -n "$fault" ]; then
    source_tree=$out/fault/src
    dir=$out/fault
    rm -rf "$source_tree"
    mkdir -p "$source_tree"
    cp design.json "$source_tree/"
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d.get("inc", [])))' \
        | while read -r path; do
            mkdir -p "$source_tree/$(dirname "$path")"
            cp -r "$path" "$source_tree/$path"
        done
    patch --batch --forward --silent -p1 -d "$source_tree" -i "$fault" \
        || fail "$(basename "$fault") does not apply to the working tree"
    echo "xcheck: RTL with $(basename "$fault") applied"
fi
rm -rf "$dir/obj"
mkdir -p "$dir/obj"

slang_args=$(python3 - "$source_tree" <<'EOF'
import json, os, sys
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{key}={value}" for key, value in defines.items()]
arguments = ["--top", design["top"], "--ignore-assertions"]
for folder in design.get("inc") or []:
    arguments += ["-I", os.path.join(source, folder)]
for define in defines:
    arguments += ["-D", define]
arguments += [os.path.join(source, path) for path in design["files"]]
missing = [path for path in design["files"] if not os.path.isfile(os.path.join(source, path))]
if missing:
    sys.exit("missing sources " + " ".join(missing))
print(" ".join(arguments))
EOF
) || fail "cannot read $source_tree/design.json"

# ------------------------------------------------------------------------------
# Flat behavioural model
# ------------------------------------------------------------------------------

# Icarus 13 rejects the property declarations of bsu_halo_engine.sv, so the RTL
# is elaborated by read_slang and written out flat and behavioural. Yosys turns
# if statements into multiplexers, which pass an unknown condition on as
# unknown where the RTL would take the else branch.
cat > "$dir/obj/flatten.ys" <<EOF
read_verilog -lib $sram_model
read_verilog -lib $cell_models/sky130_fd_sc_hd__blackbox.v
read_slang $slang_args
hierarchy -check -top bsu
proc
flatten
opt_clean
write_verilog -noattr $dir/obj/bsu_flat.v
EOF
yosys -q -l "$dir/obj/yosys.log" -s "$dir/obj/flatten.ys" > /dev/null 2>&1 \
    || { tail -n 20 "$dir/obj/yosys.log"; fail "yosys failed, log in $dir/obj/yosys.log"; }

# Registers and memories must start unknown
if grep -q "^ *initial\|^ *reg .*=" "$dir/obj/bsu_flat.v"; then
    fail "flat model sets initial values"
fi

# Icarus cannot bind mem in the SRAM model's $display calls, which come before
# its declaration, so a copy with the declaration moved up is simulated.
python3 - "$sram_model" "$dir/obj/sram.v" <<'EOF' || fail "cannot adapt $sram_model"
import re, sys
lines = open(sys.argv[1]).read().split("\n")
declaration = [i for i, line in enumerate(lines) if re.match(r"\s*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s+\[0:RAM_DEPTH-1\];", line)]
last_port = [i for i, line in enumerate(lines) if re.match(r"\s*output\s+\[DATA_WIDTH-1:0\]\s+dout1;", line)]
if len(declaration) != 1 or len(last_port) != 1 or last_port[0] > declaration[0]:
    sys.exit("unexpected layout of the SRAM model")
lines.insert(last_port[0] + 1, lines.pop(declaration[0]))
open(sys.argv[2], "w").write("\n".join(lines))
EOF

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

echo "+timescale+1ns/1ps" > "$dir/obj/iverilog.cmd"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -c "$dir/obj/iverilog.cmd" \
    -o "$dir/obj/xcheck.vvp" \
    "$root/$bench" "$dir/obj/bsu_flat.v" "$dir/obj/sram.v" \
    -l "$cell_models/primitives.v" -l "$cell_models/sky130_fd_sc_hd.v" \
    > "$dir/obj/iverilog.log" 2>&1 \
    || { tail -n 20 "$dir/obj/iverilog.log"; fail "iverilog failed, log in $dir/obj/iverilog.log"; }

# The SRAM model prints every access; those lines are dropped.
status=0
timeout 120 vvp -n "$dir/obj/xcheck.vvp" 2>&1 \
    | awk '!/^ *[0-9]+ (Reading|Writing) /' > "$dir/run.log" || status=$?
grep "^xcheck:" "$dir/run.log" || true

result=""
if [ "$status" -eq 0 ] && grep -q "^xcheck: pass$" "$dir/run.log"; then
    result=pass
elif [ "$status" -eq 1 ] && grep -q "^xcheck: fail" "$dir/run.log"; then
    result=fail
else
    tail -n 20 "$dir/run.log"
    fail "simulation ended without a result ($status), log in $dir/run.log"
fi

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if [ -n "$fault" ]; then
    case $result in
        fail) echo "xcheck: fault caught, $(basename "$fault") fails the check"; exit 0 ;;
        pass) echo "xcheck: $(basename "$fault") went unnoticed"; exit 1 ;;
    esac
fi
case $result in
    pass) echo "XCHECK PASS"; exit 0 ;;
    fail) echo "XCHECK FAIL, log in $dir/run.log"; exit 1 ;;
esac
