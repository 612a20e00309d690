#!/usr/bin/env bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
lanes=$4
scan=$5
shift 5

libs=()
while [[ $1 != -- ]]; do
    libs+=("$(realpath "$1")")
    shift
done
shift
rtl=("$@")

: "${EQUIV:=eqcheck}"
: "${SYNTH:=gatesyn}"
: "${WALL_SECONDS:=1800}"

# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

remove=()
if [[ $scan == 1 ]]; then
    remove=(--remove-port scan_out)
fi

"$SYNTH" ref --top cfb -G "LANES=$lanes" "${lib_args[@]}" "${remove[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1

# NETLIST
# With scan inserted, scan_out exists only in the netlist: it becomes an
# internal wire of the copy, as it was taken off the reference.
if [[ $scan == 1 ]]; then
    python3 - "$netlist" "$work/in/cfb.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+cfb\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$work/in/cfb.v"
fi

# The low-power revision and the two-lane derivative clone each lane stage gate at clock
# tree synthesis (INSTANCE_leafN). The checker finds no partner for the copies and no
# relation between the registers, so each copy is merged back into its gate first, once its
# enable, test enable and clock are shown to come from the gate's own drivers.
if grep -q 'sdlclkp_[0-9]* .*_leaf[0-9]* ' "$work/in/cfb.v"; then
    python3 "$(dirname "$0")/../scripts/merge_gate_copies.py" "$work/in/cfb.v" "$work/in/cfb.merged.v"
    mv "$work/in/cfb.merged.v" "$work/in/cfb.v"
fi

cp -r "$stages" "$work/in/stages"

# JOB
# The synthesized netlist is proved with registers paired one to one. After
# scan insertion the spare flops have no partner in the RTL, so registers are
# matched freely and the netlist is compared in functional mode. Either way the
# netlist must match every value that an x of the reference may take.
liberty_list=$(printf "'%s', " "${libs[@]}")
registers="registers: paired"
scan_keys=""
if [[ $scan == 1 ]]; then
    registers="mode: replace"
    scan_keys="constants: {scan_en: 0}"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/cfb.v', 'in/ref.v.boxes']
verilog_design1_top: cfb
verilog_design2_top: cfb
liberty_files: [${liberty_list%, }]
$registers
golden_x: free
coarse_cells: true
clock: [clk, apb_pclk]
control_rule: off
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
threads: 4
budget_wall_s: $WALL_SECONDS
$scan_keys
EOF

# PROOF
# Only exit 0 is a proof; 2 means the checker gave no answer.
cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
echo "equivalence exit $status"
exit $status
