#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
work=$(realpath -m "$2")
root=$PWD
top=${DESIGN_TOP:?}
threads=${SYNTH_THREADS:-8}
budget=${EQUIVALENCE_BUDGET_S:-900}
stages=$(realpath "${SYNTH_DIR:?}/stages")

# the checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs one below
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# run-time copies of the slow libraries
libs=()
lib_flags=()
for lib in ${SLOW_LIBS:?}; do
    copy=in/$(basename "$lib")
    cp "$(cd "$root" && realpath "$lib")" "$copy"
    libs+=("$copy")
    lib_flags+=(--lib "$copy")
done

# reference from the RTL, without the scan outputs that the layout rewires
rtl=()
for file in ${RTL_FILES:?}; do
    rtl+=("$root/$file")
done
gatesyn ref --top "$top" "${lib_flags[@]}" --ignore-assertions --remove-port scan_out \
    --threads "$threads" --findings in/findings.txt -o in/reference.v "${rtl[@]}" > reference.log 2>&1

# a copy of the netlist whose scan outputs are inner wires
python3 - "$netlist" in/netlist.v <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
head = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head[1].split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit("the netlist has no port scan_out")
text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
if count != 1:
    sys.exit("the netlist does not declare scan_out[15:0] once")
open(sys.argv[2], "w").write(text)
SCRIPT

cp -r "$stages" in/stages

# an x that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt
fi

# both clocks listed, glitch rule off with two clocks, scan held off
library_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

# only exit 0 is a proof: 2 means no answer
eqcheck --config job.yaml
