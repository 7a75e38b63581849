#!/bin/bash
# Shows the floorplan check failing on a scratch copy of the placed lane with hash bank
# u_ht1 turned to face the other bank.
set -euo pipefail
source=build/flow/lzc_lane/3_1_place_gp.odb
scratch=build/check_fault
mkdir -p $scratch
cat > $scratch/turn_bank.tcl <<TCL
read_db $source
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_ht1* [\$inst getName]] && [[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus FIRM
  }
}
write_db $scratch/turned.odb
TCL
openroad -no_init -exit $scratch/turn_bank.tcl > $scratch/turn_bank.log 2>&1
if scripts/check_floorplan.sh lzc_lane $scratch/turned.odb | tee $scratch/check.log; then
  echo "the floorplan check passed a lane whose hash bank faces the wrong way"
  exit 1
fi
if ! grep -q '^FAIL hash_banks' $scratch/check.log; then
  echo "the floorplan check failed, but not on the hash banks"
  exit 1
fi
echo "the floorplan check failed on the turned hash bank, as it must"
