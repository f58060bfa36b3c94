# Top ECO on the routed database, with one corner loaded (CORNER), since
# the AXI clock is divided from the core clock: with several corners in one
# session its latency mixes them, and the repair would mend hold misses that
# one corner alone does not show (flow/hold.tcl). The slow sessions repair
# slew, setup and hold, and the first of them (flow/top_eco_first.tcl) also
# slows the early port registers' clock subtrees; the fast session repairs
# slew and hold.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source $project_root/flow/$level/backend.tcl
source [file join [file dirname [info script]] eco.tcl]

set eco_stem [file rootname $::env(OUTPUT_DB)]
set corner $::env(CORNER)
if {$corner ni $hold_corners} {
  error "corner $corner is not among the level's hold corners: $hold_corners"
}

# Margins in ps, and the slew margin in percent. The setup margin covers
# the ECO's own error: the nets that it changes are timed without wires
# (EST-0027), and run 016's slow-corner session read +1.2 ps after its
# repair on a path that sign-off then read at -34.7 ps (an AND4x2 driving
# the enables of four gate copies), so the margin is 40 ps
set setup_margin 40
set slew_margin 5

set corners [list $corner]
read_libraries $corners
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Clock nets, which repair_design leaves alone: a clock driver whose sinks
# see more than clock_slew_limit is sized up a step at a time while that
# lowers their worst slew, and where that is not enough a BUFx12 goes half
# way between the driver and its sinks' centroid. After the global route the
# worst were gated leaves driven by ICGx1 over long wires (406 ps at
# clkbuf_0_u_outport/g_slot[12].slot_clock/A) and the AXI clock mux's inputs
# (475 ps), against the kit's limit of 320 ps at SS.
set clock_slew_limit 300
set size_ladders {
  BUF {4 8 12 16f 24}
  ICG {2 3 4 5}
}
proc larger_master {master} {
  if {![regexp {^(BUF|ICG)x(([0-9]+)f?)_ASAP7_75t_(L|R|SL)$} $master -> family size strength vt]} { return {} }
  foreach step [dict get $::size_ladders $family] {
    if {[string trimright $step f] > $strength} { return ${family}x${step}_ASAP7_75t_$vt }
  }
  return {}
}

proc pin_slew {pin} {
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $::corner]] max 0 4])}]
    }
  }
  return $slew
}

proc driver_loads {driver} {
  if {[[sta::sta_to_db_pin $driver] getNet] eq "NULL"} { return {} }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq {}} { return {} }
  return [get_pins -of_objects $net -filter "direction == input"]
}

proc worst_load_slew {driver} {
  set worst 0
  foreach pin [driver_loads $driver] { set worst [expr {max($worst, [pin_slew $pin])}] }
  return $worst
}

proc slow_clock_drivers {limit} {
  set found {}
  foreach inst [get_cells *] {
    if {![regexp {^(BUF|ICG|INV|CKINV)} [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $pin clocks] eq {}} continue
      if {[worst_load_slew $pin] > $limit} { lappend found $pin }
    }
  }
  return $found
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The centroid of pins, in um
proc pins_centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# A buffer of the given master at x, y (um) between a driver and some of its
# loads, made in the database (insert_buffer stops with EST-0104 on
# annotated parasitics); returns its output net
proc add_buffer {driver loads master name net_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [[sta::sta_to_db_pin $driver] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "$name exists already" }
  set net [odb::dbNet_create $block $net_name]
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A BUFx12 at x, y (um) on a clock net. Its name carries the session's
# output name, since each session may add repeaters and two of them run at
# the slow corner.
proc add_repeater {driver loads x y number} {
  set stem eco_clock_[file tail $::eco_stem]
  set net [add_buffer $driver $loads BUFx12_ASAP7_75t_L ${stem}_repeater_$number ${stem}_net_$number $x $y]
  $net setSigType CLOCK
}

proc repair_clock_slew {limit} {
  set drivers [slow_clock_drivers $limit]
  puts "clock drivers with a sink over $limit ps: [llength $drivers]"
  set sized 0
  set repeaters 0
  foreach driver $drivers {
    set inst [get_cells -of_objects $driver]
    set before [worst_load_slew $driver]
    while {1} {
      set master [get_property $inst ref_name]
      set bigger [larger_master $master]
      if {$bigger eq {}} break
      set was [worst_load_slew $driver]
      replace_cell $inst $bigger
      if {[worst_load_slew $driver] > $was - 1.0} {
        replace_cell $inst $master
        break
      }
      incr sized
    }
    set after [worst_load_slew $driver]
    if {$after > $limit} {
      set loads [driver_loads $driver]
      lassign [pin_xy $driver] dx dy
      lassign [pins_centroid $loads] cx cy
      incr repeaters
      add_repeater $driver $loads [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}] $repeaters
    }
    puts [format "  %s %s: %.1f -> %.1f ps, then %.1f ps" [get_full_name $driver] \
      [get_property $inst ref_name] $before $after [worst_load_slew $driver]]
  }
  puts "clock drivers sized up: $sized steps; repeaters added: $repeaters"
  puts "clock drivers with a sink over $limit ps after the repair: [llength [slow_clock_drivers $limit]]"
}

# Signal nets whose slew misses on the extracted wires, which
# repair_design does not see: it times the nets that it would change without
# wires (EST-0027), and in run 017 the fast session's repair_design changed
# nothing while sign-off then read 11 pins over 0.32 ns at FF and 10 at SS.
# Two kinds: a driver too weak for its net (u_feed's AO21x1 onto the lanes'
# channel inputs, 0.332 ns at its output at SS), and long nets whose driver
# switches fast while the far pins see the wire's own delay (the scan enable's
# BUFx24 onto 69 scan-enable pins in u_row_stats, 21.7 ps at the driver and
# 0.329 ns at the pins at FF after the last route; 0.293 ns before it). The
# limit here is tighter than the kit's 320 ps, since the reroute after the
# ECO adds to both kinds. A driver too weak is sized up a step in its own Vt
# (registers and the lanes aside); a net whose driver is fast gets a buffer
# at the centroid of its slow pins (half way to a single one), which then
# drives them. In run 019's trials on run 018's second-ECO database (no
# routing), the slow session found 73 pins over 300 ps, sized up 7 drivers
# and buffered 7 nets, and left 12 over 300 ps by its own timing: pins
# behind u_feed's AO21x2 cells, which have no stronger twin. At FF (a limit
# of 290 ps) all 63 pins were of the second kind, on nine nets, and none
# was left. That timing gives the new nets no wires, and the nets that lose
# pins keep their old extracted wires until the next extraction.
set signal_slew_limit 300

proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  # Lift the design's limit again above any slew, so that the libraries'
  # own limits stand alone as before (the SDC sets none; the lanes' views
  # give their inputs the kit's 320 ps, flow/view_limits.tcl)
  set_max_transition 1e9 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne {}} { lappend pins $pin }
  }
  return $pins
}

# Drive strength from an ASAP7 cell name: x1, x2, xp5 (0.5), x1p5, x4f
proc drive_strength {master} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7_75t_} $master -> point whole - fraction]} { return {} }
  if {$point eq "p"} { return [expr "0.$whole"] }
  if {$fraction ne {}} { return [expr "$whole.$fraction"] }
  return $whole
}

proc stronger_master {master} {
  if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> stem vt]} { return {} }
  set own [drive_strength $master]
  set best {}
  set best_strength {}
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${stem}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name]} continue
    if {[string match *x1p* $name] || [string match *xp* $name]} continue
    set strength [drive_strength $name]
    if {$strength eq {} || $strength <= $own} continue
    if {$best eq {} || $strength < $best_strength} {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}

proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} { return {} }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc add_load_buffer {driver loads master number} {
  lassign [pins_centroid $loads] x y
  # A single far pin gets its buffer half way, which halves the wire on
  # each side of it
  if {[llength $loads] == 1} {
    lassign [pin_xy $driver] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
  }
  set stem eco_slew_[file tail $::eco_stem]
  add_buffer $driver $loads $master ${stem}_buffer_$number ${stem}_net_$number $x $y
}

proc repair_signal_slew {limit} {
  set violators [slew_violators $limit]
  puts "signal pins over $limit ps on the extracted wires: [llength $violators]"
  set sized {}
  set far {}
  foreach pin $violators {
    if {[get_property $pin is_port]} continue
    set driver [expr {[get_property $pin direction] eq "output" ? $pin : [net_driver $pin]}]
    if {[llength $driver] != 1 || [get_property $driver is_port]} continue
    if {[get_property $driver clocks] ne {}} continue
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    # The lanes' outputs and the registers stay as they are, the latter so
    # that no clock pin's load changes
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {[get_pins -quiet $name/CLK] ne {}} continue
    if {[pin_slew $driver] > $limit / 2.0} {
      dict set sized $name 1
    } elseif {$pin ne $driver} {
      dict lappend far [get_full_name $driver] $pin
    }
  }
  set steps 0
  foreach name [dict keys $sized] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq {}} {
      puts "  $name $master: no stronger cell in its Vt"
      continue
    }
    replace_cell $inst $stronger
    incr steps
    puts "  $name: $master -> $stronger"
  }
  set buffers 0
  dict for {driver loads} $far {
    set driver [get_pins $driver]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {^BUF} $master]} { set master BUFx12f_ASAP7_75t_R }
    incr buffers
    add_load_buffer $driver $loads $master $buffers
    puts "  [get_full_name $driver]: $master for [llength $loads] far pins"
  }
  sta::delays_invalid
  puts "signal drivers sized up: $steps; buffers for far pins: $buffers"
  puts "signal pins over $limit ps after the repair: [llength [slew_violators $limit]]"
}

# The port registers' clock arrival at the slow corner, against 55.5 ps (5%
# of the period) from the mean arrival of the core clock's registers. In run
# 017 85 of 1,359 port registers came up to 68.6 ps early, all below the
# port units' split clock gates (u_act_port/u_gate/u_cell_split3 and its
# kind), whose subtrees are shallower than the column's. Every LVT buffer,
# inverter or clock gate whose registers all arrive more than
# early_subtree_offset before the mean takes its RVT twin, which has the
# same footprint and pins, so that no wire changes. Swapped on run 018's
# second-ECO database and timed with its extraction at SS (run 019, a
# scratch script), the 333 cells above subtrees all earlier than 30 ps,
# the AXI divider's 19 kept, left the port registers within 39.4 ps of the
# mean (0 over 55.5 ps; the mean from 928.3 to 934.7 ps), setup at +3.3 ps
# and hold at -5.7 ps at three scan inputs, which the hold repair below
# then takes up. The register arrivals are the sign-off SDC helper's
# (::clock_arrival), from which the port budgets count.
set early_subtree_offset 30
set port_arrival_target 55.5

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

# Offsets from the mean arrival of the core clock's registers at the loaded
# corner, in ps, by register clock pin
proc clock_offsets {} {
  set mean [mean_clock_arrival clk $::corner]
  set offsets {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set offsets $pin [expr {[sta::time_sta_ui [dict get $corners $::corner]] - $mean}]
  }
  return [list $mean $offsets]
}

proc report_port_registers {registers target} {
  lassign [clock_offsets] mean offsets
  set early 0
  set late 0
  set worst 0
  dict for {pin off} $offsets {
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
    set worst [expr {max($worst, abs($off))}]
    if {$off < -$target} { incr early }
    if {$off > $target} { incr late }
  }
  puts [format "port registers: %d early and %d late by more than %.1f ps, worst %.1f ps from the mean of %.1f ps" \
    $early $late $target $worst $mean]
}

proc clock_input {inst} {
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin eq {} || ![string match ICG* [get_property $inst ref_name]]} {
    set pin [get_pins -quiet [get_full_name $inst]/A]
  }
  return $pin
}

# Clock cells above a register that a generated clock comes from (the AXI
# clock's divider), which the plan puts on an early tap: slowing them would
# move the whole AXI clock domain later
proc clock_source_cells {} {
  set cells {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      foreach start [get_fanin -to $source -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set current [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        while {[llength $current] == 1} {
          set net [get_nets -quiet -of_objects $current]
          if {$net eq {}} break
          set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
          if {[llength $driver] != 1} break
          set inst [get_cells -of_objects $driver]
          if {![regexp {^(BUF|INV|CKINV|ICG)} [get_property $inst ref_name]]} break
          dict set cells [get_full_name $inst] 1
          set current [clock_input $inst]
        }
      }
    }
  }
  return $cells
}

proc slow_early_subtrees {offset} {
  lassign [clock_offsets] mean offsets
  set kept [clock_source_cells]
  # The latest register below each clock cell, by walking up from every
  # register's clock pin through buffers, inverters and clock gates
  set latest {}
  dict for {pin off} $offsets {
    set current $pin
    while {1} {
      set net [get_nets -quiet -of_objects $current]
      if {$net eq {}} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set inst [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [get_property $inst ref_name]]} break
      set name [get_full_name $inst]
      if {![dict exists $latest $name] || [dict get $latest $name] < $off} {
        dict set latest $name $off
      }
      set current [clock_input $inst]
      if {[llength $current] != 1} break
    }
  }
  set swapped 0
  dict for {name off} $latest {
    if {$off >= -$offset || [dict exists $kept $name]} continue
    set inst [get_cells $name]
    if {![regexp {^(.*_ASAP7_75t_)L$} [get_property $inst ref_name] -> stem]} continue
    replace_cell $inst ${stem}R
    incr swapped
  }
  puts [format "clock cells above registers all over %.1f ps early, swapped to RVT: %d of %d (%d above a clock's source kept)" \
    $offset $swapped [dict size $latest] [dict size $kept]]
  # OpenSTA's incremental update keeps a generated clock's source latency
  # from before a clock cell changes: in run 019's trial of this swap with
  # the divider's cells swapped too, the AXI clock's source latency stayed
  # at 760.1 ps until every delay was invalidated, and then read 808.5 ps;
  # the hold repair had by then missed a hold violation of 14.3 ps into
  # u_axi_regs, which a full timing of the same database then showed
  sta::delays_invalid
}

eco_extract
eco_begin
repair_clock_slew $clock_slew_limit
sta::delays_invalid
if {[info exists swap_early_subtrees] && $swap_early_subtrees} {
  if {$corner ne "slow"} { error "the early subtrees' swap is timed at the slow corner" }
  set registers [port_registers]
  report_port_registers $registers $port_arrival_target
  slow_early_subtrees $early_subtree_offset
  report_port_registers $registers $port_arrival_target
}

# Slew first, on the extracted wires. Pin swaps, gate cloning and buffer
# removal are left out of the timing repair, because they rewire nets
# without a changed cell on them.
repair_design -slew_margin $slew_margin -verbose
repair_signal_slew $signal_slew_limit
report_corners "after slew repair"
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
  report_corners "after setup repair"
}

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

eco_finish
