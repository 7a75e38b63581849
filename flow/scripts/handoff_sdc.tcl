# Constraints of one mode as timed on the final database, for the hand-off

source $::env(FLOW_DIR)/scripts/open.tcl

# The SDC picks each clock's reference register by its arrival, so it is read once the
# extracted parasitics are in, as in the final stage.
rename read_constraints read_constraints_now
proc read_constraints {} {}
open_block $::env(BLOCK_DIR)/6_final.odb 1
rename read_constraints {}
rename read_constraints_now read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BLOCK_DIR)/6_final.spef
}
read_constraints

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
