# Instance boxes of a placed level, for its layout picture

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(OUTPUT_BOXES) w]

# Write the die, then each instance as kind and corners in um
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[string match *TAPCELL* [$master getName]] || [string match *FILL* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $handle "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $handle
puts "boxes: wrote $::env(OUTPUT_BOXES)"
