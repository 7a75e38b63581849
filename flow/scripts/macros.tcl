# Macro lookup and placement helpers shared by the block floorplans

# The one block instance whose name matches the pattern.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Width and height of a macro in um.
proc macro_size {inst} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# The core area in um.
proc core_box {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
    [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
}

# A length in um rounded down to a whole number of steps from an origin.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
