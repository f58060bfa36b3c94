# Top-level views for the tile

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views [file dirname $::env(OUTPUT_DB)]
file mkdir $views

# One corner a session, since with several loaded the fast view gets the
# slow corner's clock-to-output
read_libraries $corner
read_db $::env(INPUT_DB)

# Read the SDC without set_driving_cell, whose clock driver
# write_timing_model would count into every arc
set handle [open $project_root/constraints/lnu.func.sdc]
set text [read $handle]
close $handle
set filtered [file join $views lnu.views.$corner.sdc]
set handle [open $filtered w]
foreach line [split $text \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $handle $line
}
close $handle
set ::clock_tree_built 1
read_sdc $filtered
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics once routed, estimated before; the lanes' own
# wires are in their views
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Time the model with the test pins free, so that it holds the functional
# and the shift arcs. The tree's insertion delay stays in the arcs; the
# core clock has no source latency of its own.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_clock_latency -source 0 [get_clocks clk]
write_timing_model -library_name lnu_$corner -cell_name lnu $views/lnu_$corner.lib
source [file join [file dirname [info script]] view_limits.tcl]
limit_view_inputs $views/lnu_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lnu.lef
}
