# Last top ECO session: clock-gate enables taken off the hold buffers of the
# input that they share with registers, and the port registers that still
# arrive early given a clock buffer of their own. Both corners are loaded:
# the slow one for setup and the port registers' arrival, the fast one for
# the hold of the registers whose clock this makes later. The edits touch
# only the core clock's domain, whose latency the two corners do not mix
# (flow/hold.tcl has the AXI clock's case); this session repairs no hold
# at large.
#
# The enables. A clock gate is clocked well ahead of the registers below
# it, so its enable has less time than a register's input. In run 021's
# final database (extracted, SS) the stream ports' gate copies
# u_outport/g_stream[1].u_gate/u_cell* were clocked at 718.2 to 843.7 ps
# against a mean of 905.1 ps at the core clock's registers (934.9 ps at the
# port register that launches the worst path), and their enables were reached
# from res_out_ready through ten buffers in a row (163.6 ps: nine hold
# buffers and the port's input buffer) ahead of the enable logic (NOR2,
# OR2, BUF, INV) and two wire buffers: setup -56.7 ps at split4 and four
# more copies below zero, -83.9 ps by sign-off. The hold buffers serve the
# registers behind the same NOR2 and INV (res_used[4] at +4.3 ps of hold at
# FF), not the enables, whose hold slack was 165.9 ps or more (both
# streams' gates, with both corners loaded). For
# each gate enable that misses setup_margin, the script walks back from the
# enable along the worst input of each cell to its start point. Where the
# walk begins with two or more buffers in a row, the logic cells between
# that run and the last point where the walk's nets also feed other
# endpoints are copied, the first copy reading the run's first buffer's
# output, and the loads that reach only gate enables move to the copies.
# The originals keep the registers and the hold buffers; the copies compute
# the same function of the same inputs. On run 021's final database with
# its extraction, without routing (a scratch run of this part), the two
# stream ports' enables were split (four cells copied each, nine buffers
# skipped) and the worst setup slack at SS went from -56.7 ps to +41.4 ps
# (u_act_port/u_gate/u_cell_split7/ENA, not changed), by timing that gives
# the new nets no wires.
#
# The port registers. After the first session's swap of clock cells to RVT
# (flow/top_eco_first.tcl), run 021's sign-off read two port registers over
# 55.5 ps from the mean at SS: u_res_port/data[256] at 73.1 ps early and
# data[13] at 65.7 ps, each the single load of its own leaf buffer
# (clkbuf_split_180, _182, BUFx12 RVT), and data[256] at 61.5 ps at TT.
# Each port register more than port_early_limit early at SS gets BUFx2
# RVT stages in front of its clock pin, a stage at a time while it stays
# early, three at most. Their data inputs had 11.1 to 19.1 ps of hold at
# FF, so any data or scan input of those registers left under hold_margin
# at FF gets a hold cell in front of it, a cell at a time, four at most.
# In the same scratch run, five
# registers got six stages (data[256] two), which left the port registers
# within 46.3 ps of the mean at SS and 33.4 ps at FF, and seven hold cells
# took their data inputs from -6.6 to 6.7 ps of hold at FF to 11.3 to
# 16.6 ps, all by timing without wires on the new nets. TT is not loaded
# here; sign-off reads it.
#
# With both corners loaded, the AXI clock's paths mix the corners'
# latencies, so the whole-design slacks that report_corners prints here
# (-194.7 ps of hold at SS and -323.0 ps at FF in that scratch run) are not
# sign-off figures; the edits are judged by the pins that they touch, and
# sign-off times each corner alone.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source $project_root/flow/$level/backend.tcl
source [file join [file dirname [info script]] eco.tcl]

set eco_stem [file rootname $::env(OUTPUT_DB)]
set corner slow
set corners {slow fast}
set setup_margin 40
set port_early_limit 45
set port_arrival_target 55.5
read_libraries $corners
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

proc is_gate_enable {pin} {
  if {[get_name $pin] ne "ENA"} { return 0 }
  return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc is_buffer {inst} {
  return [string match BUF* [get_property $inst ref_name]]
}

proc gate_enables {} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    lappend pins [get_pins [get_full_name $inst]/ENA]
  }
  return $pins
}

# A load pin reaches only gate enables
proc enables_only {pin} {
  if {[is_gate_enable $pin]} { return 1 }
  set ends [get_fanout -from $pin -endpoints_only -flat]
  if {[llength $ends] == 0} { return 0 }
  foreach end $ends {
    if {[get_property $end is_port] || ![is_gate_enable $end]} { return 0 }
  }
  return 1
}

proc output_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}

proc load_pins {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq {}} { return {} }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# The cells on the worst path to a pin, start point first, and the input pin
# by which the path enters each
proc worst_walk {pin} {
  set cells {}
  set inputs {}
  set current $pin
  while {1} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq {}} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    if {[get_pins -quiet [get_full_name $inst]/CLK] ne {}} break
    set worst {}
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $input slack_max]
      if {$slack eq "INF" || $slack eq {}} continue
      if {$worst eq {} || $slack < [lindex $worst 1]} { set worst [list $input $slack] }
    }
    if {$worst eq {}} break
    set cells [linsert $cells 0 $inst]
    set inputs [linsert $inputs 0 [lindex $worst 0]]
    set current [lindex $worst 0]
  }
  return [list $cells $inputs]
}

set copies 0
proc copy_cell {inst} {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  set name eco_enable_copy_[incr ::copies]
  set copy [odb::dbInst_create $::block $master $name]
  set original [sta::sta_to_db_inst $inst]
  lassign [$original getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$original getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set out [odb::dbNet_create $::block ${name}_net]
  [$copy findITerm [get_name [output_pin $inst]]] connect $out
  return $copy
}

proc reconnect {pin net} {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $net
}

proc split_enable {pin} {
  lassign [worst_walk $pin] cells inputs
  # The run of buffers from the start point
  set run 0
  while {$run < [llength $cells] && [is_buffer [lindex $cells $run]]} { incr run }
  if {$run < 2 || $run == [llength $cells]} {
    puts "  [get_full_name $pin]: no run of buffers ahead of its logic ([llength $cells] cells, $run buffers first)"
    return 0
  }
  # The last cell after the run whose output also feeds other endpoints
  set last -1
  for {set i $run} {$i < [llength $cells]} {incr i} {
    foreach load [load_pins [output_pin [lindex $cells $i]]] {
      if {![enables_only $load]} { set last $i }
    }
  }
  if {$last < $run} {
    puts "  [get_full_name $pin]: its logic reaches gate enables alone"
    return 0
  }
  set tap [[sta::sta_to_db_pin [output_pin [lindex $cells 0]]] getNet]
  set previous_net $tap
  for {set i $run} {$i <= $last} {incr i} {
    set inst [lindex $cells $i]
    set copy [copy_cell $inst]
    # The path's input reads the tap or the previous copy
    set iterm [$copy findITerm [get_name [lindex $inputs $i]]]
    $iterm disconnect
    $iterm connect $previous_net
    set out [[$copy findITerm [get_name [output_pin $inst]]] getNet]
    # Loads that reach only gate enables move to the copy, except the path's
    # next cell, which stays with the originals unless it is copied too
    foreach load [load_pins [output_pin $inst]] {
      if {$i < $last && [get_cells -of_objects $load] eq [lindex $cells $i+1]} continue
      if {[enables_only $load]} {
        puts "    [get_full_name $load] moves to [$copy getName]"
        reconnect $load $out
      }
    }
    puts "    [get_full_name $inst] ([get_property $inst ref_name]) copied as [$copy getName]"
    set previous_net $out
  }
  puts "  [get_full_name $pin]: [expr {$last - $run + 1}] cells copied after [$tap getName], skipping [expr {$run - 1}] buffers"
  return 1
}

proc report_enables {label} {
  puts $label
  foreach pin $::enables {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $::setup_margin + 20} {
      puts [format "  %s setup %.1f ps, hold %.1f ps" [get_full_name $pin] $slack [get_property $pin slack_min]]
    }
  }
}

eco_extract
eco_begin

# The copies are no clock gates, so the gates' enables stay the same pins
set enables [gate_enables]
report_enables "gate enables within [expr {$setup_margin + 20}] ps of their setup margin"
set split 0
while {1} {
  set worst {}
  foreach pin $enables {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $setup_margin} continue
    if {[info exists done([get_full_name $pin])]} continue
    if {$worst eq {} || $slack < [lindex $worst 1]} { set worst [list $pin $slack] }
  }
  if {$worst eq {}} break
  lassign $worst pin slack
  set done([get_full_name $pin]) 1
  puts [format "%s: setup %.1f ps" [get_full_name $pin] $slack]
  incr split [split_enable $pin]
  sta::delays_invalid
}
puts "gate enables split off their buffers: $split"
report_enables "after the split (new nets timed without wires)"
report_corners "after the split"

# The same helpers as flow/top_eco.tcl's, which runs its repairs when read
proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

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

# Offsets from the mean arrival of the core clock's registers at a corner,
# in ps, by register clock pin, as the sign-off SDC helper counts them
proc clock_offsets {corner} {
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set offsets $pin [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
  }
  return [list $mean $offsets]
}

proc early_port_clocks {registers corner limit} {
  lassign [clock_offsets $corner] mean offsets
  set early {}
  dict for {pin off} $offsets {
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
    if {$off < -$limit} { dict set early [get_full_name $pin] $off }
  }
  return $early
}

proc report_port_registers {registers} {
  foreach corner $::corners {
    lassign [clock_offsets $corner] mean offsets
    set worst 0
    set over 0
    dict for {pin off} $offsets {
      if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
      set worst [expr {max($worst, abs($off))}]
      if {abs($off) > $::port_arrival_target} { incr over }
    }
    puts [format "  %s: port registers up to %.1f ps from the mean of %.1f ps, %d over %.1f ps" \
      $corner $worst $mean $over $::port_arrival_target]
  }
}

proc delay_early_port_registers {registers limit} {
  set moved {}
  set stages 0
  for {set round 1} {$round <= 3} {incr round} {
    set early [early_port_clocks $registers slow $limit]
    if {[dict size $early] == 0} break
    dict for {name off} $early {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      lassign [pin_xy $pin] x y
      incr stages
      set stem eco_port_clock_$stages
      set new [add_buffer $driver [list $pin] BUFx2_ASAP7_75t_R $stem ${stem}_net $x $y]
      $new setSigType CLOCK
      puts [format "  %s: %.1f ps early at SS, a BUFx2 RVT stage after %s" $name [expr {-$off}] [get_full_name $driver]]
      dict set moved [get_full_name [get_cells -of_objects $pin]] 1
    }
    sta::delays_invalid
  }
  puts "clock stages added in front of early port registers: $stages"
  return [dict keys $moved]
}

proc hold_cells_for {names margin} {
  set cells 0
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_name $pin] in {CLK SE}} continue
      for {set step 1} {$step <= 4} {incr step} {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack >= $margin} break
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "[get_full_name $pin]: its net has no single driving pin" }
        lassign [pin_xy $pin] x y
        incr cells
        set stem eco_port_hold_$cells
        add_buffer $driver [list $pin] HB1xp67_ASAP7_75t_L $stem ${stem}_net $x $y
        sta::delays_invalid
        puts [format "  %s: hold %.1f ps, a hold cell in front, then %.1f ps" [get_full_name $pin] $slack \
          [get_property $pin slack_min]]
      }
    }
  }
  puts "hold cells in front of the delayed port registers: $cells"
}

set registers [port_registers]
puts "port registers before:"
report_port_registers $registers
set delayed [delay_early_port_registers $registers $port_early_limit]
puts "port registers after (new nets timed without wires):"
report_port_registers $registers
hold_cells_for $delayed $hold_margin
report_corners "after the port registers' clock stages"

eco_finish
