# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Split the west edge into bands
set middle [expr {$height / 2}]
set band [expr {$middle_band * $height}]
set south_slots [edge_slots $west_layers $pin_margin [expr {$middle - $band}]]
set middle_slots [edge_slots $west_layers [expr {$middle - $band}] [expr {$middle + $band}]]
set north_slots [edge_slots $west_layers [expr {$middle + $band}] [expr {$height - $pin_margin}]]

proc stream_bits {elements} {
  global streams
  set bits {}
  foreach element $elements {
    foreach stream $streams {
      for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits "$stream\[[expr {16 * $element + $bit}]\]"
      }
    }
  }
  return $bits
}
set north_pins [stream_bits $north_elements]
set south_pins [stream_bits $south_elements]

# Gather the handshakes, AXI4-Lite, resets and test pins, grouped by name
set middle_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name eq "clk" || $name in $north_pins || $name in $south_pins} continue
  lappend middle_pins $name
}
set middle_pins [lsort -dictionary $middle_pins]

place_edge_pins $south_pins $south_slots west $pin_length
place_edge_pins $middle_pins $middle_slots west $pin_length
place_edge_pins $north_pins $north_slots west $pin_length
puts "west edge: [llength $north_pins] north, [llength $middle_pins] middle, [llength $south_pins] south pins"

# Place the clock at the northeast corner, over the east strip
set strip_slots [edge_slots $clock_layer [expr {$width - $east_strip}] $width]
set target [expr {$width - $east_strip / 2}]
set best [lindex $strip_slots 0]
foreach slot $strip_slots {
  if {abs([lindex $slot 0] - $target) < abs([lindex $best 0] - $target)} { set best $slot }
}
place_edge_pin clk {*}$best north $pin_length

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

