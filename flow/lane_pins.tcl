# Lane pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set macro_y [tcl::mathfunc::min {*}[lmap inst [find_macros] { expr {[[$inst getBBox] yMin] / double($dbu)} }]]

# Find lane bus slots between the south margin and the macro halo, clear
# of the M6 straps, which run across the whole lane
set bus_high [expr {$macro_y - $macro_halo - $bus_margin}]
set slots [edge_slots $bus_layers $bus_margin $bus_high]

# Order the bus bits so that the stations' feedthroughs run nearly straight:
# bit b of the four channels of a group lie next to each other
set bits {}
foreach group $bus_groups {
  set bus_width [llength [get_ports "[lindex $group 0]\[*\]"]]
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    foreach channel $group { lappend bits "$channel\[$bit\]" }
  }
}
if {[llength $bits] > [llength $slots]} {
  error "[llength $bits] lane bus pins for [llength $slots] slots on each edge"
}
puts "lane bus: [llength $bits] pins on each edge in [llength $slots] slots up to $bus_high um"

# Spread the pins evenly, each with its abutting partner on the east edge
set count [llength $bits]
for {set index 0} {$index < $count} {incr index} {
  set slot [lindex $slots [expr {int(floor(($index + 0.5) * [llength $slots] / double($count)))}]]
  set name [lindex $bits $index]
  regexp {^(\w+_)(\d+\[\d+\])$} $name -> prefix suffix
  set partner [dict get $abutment $prefix]$suffix
  place_edge_pin $name {*}$slot west $pin_length
  place_edge_pin $partner {*}$slot east $pin_length
}

# Place the south pins on M5 tracks, clear of the M5 straps, nearest their
# share of the width
set tracks [edge_slots $south_layer 1.0 [expr {$width - 1.0}]]
set used {}
foreach {name share} $south_pins {
  set target [expr {$share * $width}]
  set best {}
  foreach slot $tracks {
    set x [lindex $slot 0]
    if {$x in $used} continue
    if {$best eq {} || abs($x - $target) < abs($best - $target)} { set best $x }
  }
  lappend used $best
  place_edge_pin $name $best $south_layer south $pin_length
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

