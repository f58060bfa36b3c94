# Lane abstract for the top level

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set abstract $build/abstract
file mkdir $abstract

# One corner a session, since with several loaded every view would get the
# slow corner's clock-to-output
read_libraries $corner
read_db $::env(INPUT_DB)
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The model holds the functional and the shift arcs, so the test pins are
# left free. The clock port's driving cell would be counted into every arc.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_drive 0 [get_ports clk]

estimate_parasitics -placement
set model $abstract/lnu_lane_$corner.lib
write_timing_model -library_name lnu_lane_$corner -cell_name lnu_lane $model

# Drop the clock insertion arcs. Before the clock tree the lane's clock is
# one unbuffered net to every register, whose delay of several ns would be
# charged against every port at the top, which is timed with ideal clocks too.
set handle [open $model]
set text [read $handle]
close $handle
set kept {}
set start 0
while {[set open [string first "timing() \{" $text $start]] >= 0} {
  set depth 0
  for {set end $open} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}" && [incr depth -1] == 0} break
  }
  set group [string range $text $open $end]
  append kept [string range $text $start [expr {$open - 1}]]
  if {![regexp {timing_type : (min|max)_clock_tree_path;} $group]} {
    append kept $group
  }
  set start [expr {$end + 1}]
}
append kept [string range $text $start end]
set handle [open $model w]
puts -nonewline $handle $kept
close $handle
source [file join [file dirname [info script]] view_limits.tcl]
limit_view_inputs $model

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/lnu_lane.lef
}
