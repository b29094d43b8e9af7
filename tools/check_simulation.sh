#!/bin/bash
set -euo pipefail

# usage: tools/check_simulation.sh TOP FILE_LIST LOG [+PLUSARG ...]
# runs a four-state simulation for the checks in checks/; a netlist runs without its cells' specify blocks
top=$1
file_list=$2
log=$3
shift 3
threads=${CHECK_THREADS:-2}

mkdir -p "$(dirname "$log")"
poppy sim -f "$file_list" --top "$top" -nospecify --threads "$threads" --seed 1 "$@" 2>&1 | tee "$log"
