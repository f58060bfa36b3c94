# Plain SDC of one mode for the tile

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUTPUT_DB)
file mkdir [file dirname $out]

# One corner a session, with the committed SDC as sign-off reads it
read_libraries $corner
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $project_root/constraints/lnu.$mode.sdc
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

# Copy the SDC with plain port delays. A port budget counts from the mean
# clock arrival at the registers (the reference pin that at_mean_arrival
# gives), which a tile's timing tool cannot read, so each delay is moved to
# the clock's ideal edge by this corner's mean arrival: later for an input,
# earlier for an output.
set handle [open $project_root/constraints/lnu.$mode.sdc]
set text [read $handle]
close $handle
set clocks {}
set text [string trimright $text \n]
set lines [list [lindex [split $text \n] 0] "# Written by flow/top_sdc.tcl from constraints/lnu.$mode.sdc at the $corner corner"]
foreach line [lrange [split $text \n] 1 end] {
  if {[regexp {^source .*/sdc\.tcl$} [string trim $line]]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} [string trim $line] -> name clock]} {
    set mean [format %.1f [mean_clock_arrival $clock]]
    dict set clocks $name [list $clock $mean]
    lappend lines "# Mean arrival of $clock at the registers at the $corner corner: $mean ps"
    continue
  }
  if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> command direction name bound value ports]} {
    if {![dict exists $clocks $name]} { error "$mode: no clock for \$$name" }
    lassign [dict get $clocks $name] clock mean
    if {$direction eq "input"} {
      set value [format %.1f [expr {$value + $mean}]]
    } else {
      set value [format %.1f [expr {$value - $mean}]]
    }
    lappend lines "$command -clock $clock -$bound $value $ports"
    continue
  }
  if {[string match {*at_mean_arrival*} $line] || [string match {*\{\*\}\$*} $line]} {
    error "$mode: line not converted: $line"
  }
  lappend lines $line
}
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
puts "wrote $out"
