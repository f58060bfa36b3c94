# Lane views for the top level, from a database with its clock tree

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views [file dirname $::env(OUTPUT_DB)]
file mkdir $views

# One corner a session, since with several loaded every view would get the
# slow corner's clock-to-output
read_libraries $corner
read_db $::env(INPUT_DB)

# Read the SDC without set_driving_cell, whose clock driver write_timing_model
# would count into every arc
set handle [open $project_root/constraints/lnu_lane.func.sdc]
set text [read $handle]
close $handle
set filtered [file join $views lnu_lane.views.$corner.sdc]
set handle [open $filtered w]
foreach line [split $text \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $handle $line
}
close $handle
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $filtered
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set_propagated_clock [all_clocks]

# The model holds the functional and the shift arcs, so the test pins are
# left free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Extracted parasitics once routed, estimated before
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The tree's insertion delay stays in the arcs, so that the top balances
# its tree against it. The source latency of the lane's own clock is none.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lnu_lane_$corner -cell_name lnu_lane $views/lnu_lane_$corner.lib
source [file join [file dirname [info script]] view_limits.tcl]
limit_view_inputs $views/lnu_lane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lnu_lane.lef
}
