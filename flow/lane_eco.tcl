# Lane ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source $project_root/flow/$level/backend.tcl

source [file join [file dirname [info script]] eco.tcl]

set eco_stem [file rootname $::env(OUTPUT_DB)]

# Margins and targets in ps (slew margin in percent). The clock-pin slew is
# judged at the typical corner against 60 ps, and the port registers' clock
# arrival at the slow corner against 55.5 ps (5% of the period) from the mean.
set setup_margin 10
set slew_margin 5
set clock_slew_target 50
set port_arrival_target 45
set late_subtree_offset 35

# Next size up of a buffer or clock gate in its own Vt, or nothing
set size_ladders {
  BUF {4 8 12 16f 24}
  ICG {2 3 4 5}
}
proc next_size {master} {
  if {![regexp {^(BUF|ICG)x(([0-9]+)f?)_ASAP7_75t_(L|R|SL)$} $master -> family size strength vt]} { return {} }
  foreach step [dict get $::size_ladders $family] {
    if {[string trimright $step f] > $strength} { return ${family}x${step}_ASAP7_75t_$vt }
  }
  return {}
}

proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} { return {} }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc clock_pin_slew {pin scene} {
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 4])}]
    }
  }
  return $slew
}

proc slow_clock_pins {target} {
  set scene [sta::find_scene typical]
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_pin_slew $pin $scene] > $target} { lappend found $pin }
  }
  return $found
}

proc worst_sink_slew {driver scene} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set worst [expr {max($worst, [clock_pin_slew $pin $scene])}]
  }
  return $worst
}

# Upsize the drivers of the given clock pins a step at a time, and keep a
# new size only where it lowers the worst slew at the net's pins. Wire
# resistance, not drive, sets the slew on a long leaf net.
proc size_clock_drivers {pins} {
  set scene [sta::find_scene typical]
  set drivers {}
  foreach pin $pins {
    set driver [clock_driver $pin]
    if {$driver ne {}} { dict set drivers [get_full_name $driver] $driver }
  }
  set kept 0
  foreach driver [dict values $drivers] {
    set inst [get_cells -of_objects $driver]
    while {1} {
      set master [get_property $inst ref_name]
      set bigger [next_size $master]
      if {$bigger eq {}} break
      set before [worst_sink_slew $driver $scene]
      replace_cell $inst $bigger
      set after [worst_sink_slew $driver $scene]
      puts [format "  %s %s -> %s: %.1f -> %.1f ps" [get_full_name $inst] $master $bigger $before $after]
      if {$after > $before - 1.0} {
        replace_cell $inst $master
        break
      }
      incr kept
    }
  }
  return $kept
}

# Registers that launch to an output or capture from an input
proc port_registers {} {
  set registers {}
  set pins [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $registers
}

proc late_port_registers {registers target} {
  set mean [mean_clock_arrival clk slow]
  set found {}
  set worst 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
    set off [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    set worst [expr {max($worst, abs($off))}]
    if {$off > $target} { lappend found $pin }
  }
  puts [format "port registers: %d late by more than %.1f ps, worst %.1f ps from the mean of %.1f ps" \
    [llength $found] $target $worst $mean]
  return $found
}

# Speed up the clock subtrees whose registers all come late. Every LVT or
# RVT buffer, inverter or clock gate on the clock network whose registers
# are all more than late_subtree_offset after the mean arrival at the slow
# corner takes its SLVT twin, which has the same footprint and pins, so that
# no wire changes. In run 017 the late port registers (131 of 672 over
# 55.5 ps, up to 59.2 ps) sat below the port units' clock gates, whose
# subtrees add a gate and two buffer levels to the path. Swapped on run 017's routed lane and
# timed again with its sign-off parasitics at SS (run 018), the cells above
# registers all later than 30 ps (234 cells) left the port registers within
# 26.4 ps of the mean, and those above 40 ps (124 cells) within 41.2 ps.
# The register arrivals are the sign-off SDC helper's (::clock_arrival),
# from which the port budgets count.
proc clock_input {inst} {
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin eq {} || ![string match ICG* [get_property $inst ref_name]]} {
    set pin [get_pins -quiet [get_full_name $inst]/A]
  }
  return $pin
}

proc speed_late_subtrees {offset} {
  set mean [mean_clock_arrival clk slow]
  # The earliest register below each clock cell, by walking up from every
  # register's clock pin through buffers, inverters and clock gates
  set earliest {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set late [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    set current $pin
    while {1} {
      set net [get_nets -quiet -of_objects $current]
      if {$net eq {}} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set inst [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [get_property $inst ref_name]]} break
      set name [get_full_name $inst]
      if {![dict exists $earliest $name] || [dict get $earliest $name] > $late} {
        dict set earliest $name $late
      }
      set current [clock_input $inst]
      if {[llength $current] != 1} break
    }
  }
  set swapped 0
  dict for {name late} $earliest {
    if {$late <= $offset} continue
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} continue
    replace_cell $inst ${stem}SL
    incr swapped
  }
  puts [format "clock cells above registers all over %.1f ps late, swapped to SLVT: %d of %d" \
    $offset $swapped [dict size $earliest]]
}

# Load with the typical corner too, where the clock pins' slew is judged
set corners {slow typical fast}
read_libraries $corners
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Annotate one extraction on every corner, as the kit has one set of rules
eco_extract

eco_begin

# Size the clock drivers of the slow clock pins
set pins [slow_clock_pins $clock_slew_target]
puts "clock pins over $clock_slew_target ps at typical: [llength $pins]"
puts "clock drivers upsized: [size_clock_drivers $pins]"

# The port registers' clock arrival before and after the late subtrees'
# swap. Sizing the gated subtrees that clock the late ones moved them later
# in an earlier trial, so they keep their sizes.
set registers [port_registers]
puts "port registers: [dict size $registers]"
late_port_registers $registers $port_arrival_target
speed_late_subtrees $late_subtree_offset
late_port_registers $registers $port_arrival_target

# Repair slew, setup and hold. Pin swaps, gate cloning and buffer removal
# are left out, because they rewire nets without a changed cell on them.
repair_design -slew_margin $slew_margin -verbose
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners "after setup repair"

# Hold in both modes, as in the flow's hold repair, on the extracted wires
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
unset_path_exceptions -hold -from [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
report_corners "after hold repair"
report_check_types -max_slew -max_capacitance -violators
puts "clock pins over $clock_slew_target ps at typical: [llength [slow_clock_pins $clock_slew_target]]"

eco_finish
