# Instance and pin boxes of a database, for scripts/layout_picture.py

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} { set kind macro }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
exit
