# Port buffers, electrical repair and legalization

source [file join [file dirname [info script]] common.tcl]
load_database
read_constraints func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Buffer every port. The test pins are held by case analysis, which
# buffer_ports skips, so they get their buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# Repair with the scan enable free, so that its tree and the shift paths
# are buffered as well as the functional ones
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Hold SLVT to its share of the cells: the SLVT cells with the most slack
# take their LVT twins, which have the same footprint
set cells 0
set fast {}
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {[string match TAPCELL* $name] || ![string match *_ASAP7_75t_* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { lappend fast $inst }
}
set excess [expr {[llength $fast] - int($slvt_target * $cells)}]
if {$excess > 0} {
  estimate_parasitics -placement
  set ranked {}
  foreach inst $fast {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    lappend ranked [list $slack $inst]
  }
  set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]]
  foreach entry $ranked {
    set inst [lindex $entry 1]
    replace_cell $inst [regsub {_SL$} [get_property $inst ref_name] {_L}]
  }
  puts [format "SLVT: %d of %d cells, %d swapped to LVT down to %.1f ps of slack" \
    [llength $fast] $cells $excess [lindex $ranked end 0]]
}

detailed_placement
optimize_mirroring

# Keep a failed placement for inspection
if {[catch {check_placement -verbose} message]} {
  write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
  error $message
}

# Connect the new cells' supplies and check the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check that every endpoint is constrained
check_setup -verbose

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

save_database
