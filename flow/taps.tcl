# Well taps

source [file join [file dirname [info script]] common.tcl]
load_database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]

tapcell -distance $tap_distance -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give a tap to every row that tapcell left bare, such as the short rows in
# the macro pin channels, at its middle site
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
    }
  }
  if {$covered} continue
  set site [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site}]
  set x [expr {[$box xMin] + ($sites / 2) * $site}]
  set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "taps added in $added bare rows"

global_connect
save_database
