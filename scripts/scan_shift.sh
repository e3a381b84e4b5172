#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  Scan chain shift simulation of a netlist
# ==============================================================================
set -Eeuo pipefail

usage="usage: scripts/scan_shift.sh [--fault tie|swap|end] NETLIST.v"

# Exit status 1 is kept for a failed check; every other failure gives 2.
fail() {
    echo "scan: $*" >&2
    exit 2
}
trap 'fail "command failed at line $LINENO"' ERR

fault=""
case "${1:-}" in
    --fault)
        [ $# -eq 3 ] || fail "$usage"
        fault=$2
        shift 2
        case $fault in tie|swap|end) ;; *) fail "$usage" ;; esac
        ;;
esac
[ $# -eq 1 ] || fail "$usage"
[ -f "$1" ] || fail "missing $1"
netlist=$(realpath -e "$1")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout awk realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

bench=tests/scan/scan_shift_tb.sv
sram_stub=tests/scan/sram_blackbox.v
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$bench" "$sram_stub" "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing $file"
done

out=$root/build/scan
dir=$out/work
if [ -n "$fault" ]; then
    dir=$out/fault_$fault
fi
rm -rf "$dir"
mkdir -p "$dir"
echo "scan: $(iverilog -V 2>&1 | awk 'NR == 1')"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Scan flops are counted from the netlist text, independently of the chains
# found by simulation. Each chain is also traced through scan data pins,
# buffers and inverters to name its last flop. With a fault, a scratch copy is
# broken and traced again: "tie" ties the scan input of the middle flop of
# chain 3 low, "swap" swaps the scan inputs of two of its flops, which leaves a
# shorter chain and a loop cut off from it, and "end" ties low the scan input
# of the flop after the first synchronizer first stage found along the chains,
# so that the traced chain ends on that first stage.
python3 - "$netlist" "$dir" "$fault" > "$dir/netlist.txt" <<'EOF' || fail "cannot read $netlist"
import re, sys

netlist, folder, fault = sys.argv[1:4]
text = open(netlist).read()

name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance = re.compile(r"\s*(sky130_\w+)\s+(" + name + r")\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+)(?:\s*\[\d+\])?|[^()]*?)\s*\)")
passing = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_\w+$")
first_stage = re.compile(r"(^|\.)meta(\[[0-9]+\])?(\$_[A-Za-z0-9_]+)?$")

def parse(text):
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for statement in body.split(";"):
        match = instance.match(statement)
        if match:
            master, inst, pins = match.groups()
            cells[inst] = (master, {p: n.strip() for p, n in pin.findall(pins)})
    loads = {}
    for inst, (master, pins) in cells.items():
        for p, n in pins.items():
            if p not in ("Q", "Q_N", "X", "Y", "HI", "LO", "GCLK", "dout0", "dout1"):
                loads.setdefault(n, []).append((inst, p))
    return cells, loads

cells, loads = parse(text)
scan = [inst for inst, (master, pins) in cells.items() if "SCD" in pins]
unscanned = [inst for inst, (master, pins) in cells.items()
             if re.match(r"sky130_fd_sc_hd__(df|dl[xr]|dlrt|dlxb|edf)", master)]
print(f"scan_flops {len(scan)}")
print(f"unscanned {len(unscanned)}")
for inst in unscanned[:5]:
    print(f"unscanned_name {inst} {cells[inst][0]}")

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def next_flops(cells, loads, net):
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, p in loads.get(current, []):
            master, pins = cells[inst]
            if p == "SCD":
                found.append(inst)
            elif p == "A" and passing.match(master):
                pending.extend(pins[out] for out in ("X", "Y") if out in pins)
    return found

def trace(cells, loads, chain_index):
    chain, net = [], f"scan_in[{chain_index}]"
    while True:
        found = next_flops(cells, loads, net)
        if not found:
            return chain, ""
        if len(found) > 1 or found[0] in chain:
            return chain, f"branches or loops after {len(chain)} flops"
        chain.append(found[0])
        net = cells[found[0]][1].get("Q", "")

def trace_all(cells, loads):
    chains, lines = {}, []
    for chain_index in range(8):
        chain, error = trace(cells, loads, chain_index)
        chains[chain_index] = chain
        if error or not chain:
            lines.append(f"trace {chain_index} error {error or 'reaches no scan flop'}")
        else:
            lines.append(f"trace {chain_index} ends {len(chain)} {chain[-1].lstrip(chr(92))}")
    return chains, lines

chains, lines = trace_all(cells, loads)
if not fault:
    print("\n".join(lines))
    sys.exit(0)

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

def set_pin(inst, value):
    global text
    pattern = re.compile(r"(\b" + re.escape(cells[inst][0]) + r"\s+" + re.escape(inst)
                         + r"\s*\([^;]*?\.SCD\s*\()[^()]*?(\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + value + m.group(2), text, count=1)
    if count != 1:
        sys.exit(f"cannot reconnect the SCD pin of {inst}")

# An escaped name ends at white space
def net_text(net):
    return net + " " if net.startswith(chr(92)) else net

chain = chains[3]
if fault != "end" and len(chain) < 8:
    sys.exit(f"chain 3 traced to only {len(chain)} flops")
middle = len(chain) // 2
if fault == "end":
    spots = [(index, position) for index in range(8) for position, inst in enumerate(chains[index][:-1])
             if first_stage.search(inst.lstrip(chr(92)))]
    if not spots:
        sys.exit("no synchronizer first stage inside a chain")
    index, position = spots[0]
    after = chains[index][position + 1]
    set_pin(after, "1'b0")
    print(f"fault chain {index} flop {position + 2} of {len(chains[index])} {after} SCD tied low,"
          f" after the first stage {chains[index][position]}")
elif fault == "tie":
    set_pin(chain[middle], "1'b0")
    print(f"fault chain 3 flop {middle + 1} of {len(chain)} {chain[middle]} SCD tied low")
else:
    first, second = len(chain) // 4, 3 * len(chain) // 4
    first_net = cells[chain[first]][1]["SCD"]
    second_net = cells[chain[second]][1]["SCD"]
    set_pin(chain[first], net_text(second_net))
    set_pin(chain[second], net_text(first_net))
    print(f"fault chain 3 flops {first + 1} and {second + 1} of {len(chain)} swap SCD nets")
open(f"{folder}/netlist.v", "w").write(text)

# The chain ends are those of the broken copy, which is what is simulated
cells, loads = parse(text)
chains, lines = trace_all(cells, loads)
print("\n".join(lines))
EOF

scan_flops=$(awk '$1 == "scan_flops" { print $2 }' "$dir/netlist.txt")
unscanned=$(awk '$1 == "unscanned" { print $2 }' "$dir/netlist.txt")
[ -n "$scan_flops" ] || fail "no scan flop count"
echo "scan: $scan_flops scan flops and $unscanned other flip-flops or latches in $(basename "$netlist")"
if [ -n "$fault" ]; then
    grep "^fault " "$dir/netlist.txt" | sed 's/^fault /scan: fault, /'
    netlist=$dir/netlist.v
fi
# The last flop of every chain, as traced
grep "^trace [0-7] " "$dir/netlist.txt" | sed 's/^/scan: /'

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The flops get 1 ns from clock to output (the kit's models put UNIT_DELAY on
# the flop primitive only). With none, a register behind more clock-tree
# buffers than its neighbour samples the neighbour's new value in the same
# time step: on the routed netlist the chains then measured 664 to 743 flops
# where they hold 764 and 765.
echo "+timescale+1ns/1ps" > "$dir/iverilog.cmd"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -c "$dir/iverilog.cmd" \
    -o "$dir/scan_shift.vvp" \
    "$root/$bench" "$root/$sram_stub" "$netlist" \
    -l "$cell_models/primitives.v" -l "$cell_models/sky130_fd_sc_hd.v" \
    > "$dir/iverilog.log" 2>&1 \
    || { tail -n 20 "$dir/iverilog.log"; fail "iverilog failed, log in $dir/iverilog.log"; }

status=0
start=$SECONDS
timeout 300 vvp -n "$dir/scan_shift.vvp" "+scan_flops=$scan_flops" > "$dir/run.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$dir/run.log"; fail "simulation failed ($status), log in $dir/run.log"; }
grep -q "^scan: [0-9]* shifts" "$dir/run.log" \
    || { tail -n 20 "$dir/run.log"; fail "simulation ended without a result, log in $dir/run.log"; }
grep "^scan: chain" "$dir/run.log" | sort -k3,3n
grep "^scan: [0-9]* shifts" "$dir/run.log" | sed "s/$/, run time $((SECONDS - start)) s/"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

problems=$(awk -v total="$scan_flops" -v unscanned="$unscanned" '
    /^scan: chain [0-9]+ length [0-9]+ pass/ { passed[$3] = 1; length_of[$3] = $5; count++ }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in passed)) { print "chain " chain " failed"; continue }
            if (length_of[chain] == 0) print "chain " chain " is empty"
            sum += length_of[chain]
        }
        shortest = -1
        for (chain = 0; chain < 7; chain++) {
            if (!(chain in passed)) continue
            if (shortest < 0 || length_of[chain] < shortest) shortest = length_of[chain]
            if (length_of[chain] > longest) longest = length_of[chain]
        }
        if (shortest >= 0 && longest - shortest > 1)
            print "chains 0 to 6 differ by " longest - shortest " flops"
        if (count == 8 && sum != total) print "chains hold " sum " flops, the netlist " total
        if (unscanned != 0) print unscanned " flip-flops or latches are not scan flops"
    }' "$dir/run.log")

# No chain may end on the first stage of a synchronizer: a register named
# meta, with or without a bit index and the cell suffix of synthesis
ends=$(awk '
    $1 == "trace" && $3 == "error" {
        message = $0; sub(/^trace [0-7] error /, "", message)
        print "chain " $2 " not traced, " message }
    $1 == "trace" && $3 == "ends" && $5 ~ /(^|\.)meta(\[[0-9]+\])?(\$_[A-Za-z0-9_]+)?$/ {
        print "chain " $2 " ends on the synchronizer first stage " $5 }' "$dir/netlist.txt")
if [ -z "$ends" ] && [ "$(grep -c "^trace [0-7] ends" "$dir/netlist.txt")" -eq 8 ]; then
    echo "scan: chain ends traced, none on a synchronizer first stage"
elif [ -z "$ends" ]; then
    ends="chain ends not traced"
fi
if [ -n "$ends" ]; then
    problems=$(printf '%s\n%s' "$problems" "$ends" | sed '/^$/d')
fi

if [ -z "$problems" ]; then
    echo "SCAN SHIFT PASS"
    exit 0
fi
echo "$problems" | sed 's/^/scan: /'
echo "SCAN SHIFT FAIL, log in $dir/run.log"
exit 1
