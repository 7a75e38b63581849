#!/bin/bash
# Shows the target check failing on a lane database with a pin moved to the west edge and
# on one with two pins swapped: tests/targets/fault.sh [LANE_ODB]
set -euo pipefail
source=${1:-build/flow/lzc_lane/6_final.odb}
scratch=$(mktemp -d /tmp/targets_fault.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
[ -r "$source" ] || { echo "cannot read $source"; exit 1; }

# parasitics as the check reads them
options=()
if [ -r "${source%.odb}.spef" ]; then
  ln -s "$(realpath "${source%.odb}.spef")" "$scratch/moved.spef"
  ln -s "$(realpath "${source%.odb}.spef")" "$scratch/swapped.spef"
else
  echo "no SPEF beside $source, so parasitics are estimated from placement"
  options=(-e)
fi

# faulty copies
cat > "$scratch/moved.tcl" <<TCL
read_db $source
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[[[ord::get_db_tech] findLayer M4] getWidth] / double(\$units)}]
place_pin -pin_name cmd_valid -layer M4 -location [list 0 [expr {[\$die dy] / 2.0 / \$units}]] \\
  -pin_size [list [expr {10 * \$width}] \$width] -force_to_die_boundary -placed_status
write_db $scratch/moved.odb
TCL
cat > "$scratch/swapped.tcl" <<TCL
read_db $source
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {cmd_valid cmd_ready} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm \$name] getBPins] 0] getBoxes] 0]
  set centre(\$name) [list [expr {([\$box xMin] + [\$box xMax]) / 2.0 / \$units}] [expr {([\$box yMin] + [\$box yMax]) / 2.0 / \$units}]]
  set size [list [expr {[\$box getDX] / double(\$units)}] [expr {[\$box getDY] / double(\$units)}]]
  set layer [[\$box getTechLayer] getName]
}
place_pin -pin_name cmd_valid -layer \$layer -location \$centre(cmd_ready) -pin_size \$size -force_to_die_boundary -placed_status
place_pin -pin_name cmd_ready -layer \$layer -location \$centre(cmd_valid) -pin_size \$size -force_to_die_boundary -placed_status
write_db $scratch/swapped.odb
TCL
for fault in moved swapped; do
  openroad -no_init -exit -threads 1 "$scratch/$fault.tcl" > "$scratch/$fault.tcl.log" 2>&1 || { tail -5 "$scratch/$fault.tcl.log"; exit 1; }
  grep PPL "$scratch/$fault.tcl.log" || true
done

# the check on the source, then on each copy
failures=0
expect() {
  local name=$1 database=$2 wanted=$3 status=0
  scripts/check_targets.sh "${options[@]}" lzc_lane "$database" > "$scratch/$name.log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL) pin_' "$scratch/$name.log" | sed "s/^/$name: /"
  if [ "$wanted" = pass ]; then
    if ! grep -q '^PASS pin_sides' "$scratch/$name.log" || ! grep -q '^PASS pin_order' "$scratch/$name.log"; then
      echo "$name: the pin checks do not pass on the unchanged database"
      failures=$((failures + 1))
    fi
  elif [ $status = 0 ] || ! grep -q "^FAIL $wanted" "$scratch/$name.log"; then
    echo "$name: the check did not fail on $wanted (exit $status)"
    failures=$((failures + 1))
  fi
}
expect source "$source" pass
expect moved "$scratch/moved.odb" "pin_sides:.*cmd_valid on west"
expect swapped "$scratch/swapped.odb" "pin_order:.*cmd_"
if [ $failures -gt 0 ]; then
  exit 1
fi
echo "the target check passed the unchanged pins and failed on the moved pin and on the swapped pair, as it must"
