#!/bin/bash
# Runs the floorplan check on a placed database: check_floorplan.sh DESIGN ODB [OUTLINE]
set -euo pipefail
design=$1
odb=$2
outline=${3:-build/flow/$design/outline.tcl}
eval "$(make --no-print-directory -s -f flow/block.mk DESIGN="$design" print-check-settings)"
DESIGN=$design ODB=$odb OUTLINE=$outline openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error|\[ERROR)'
