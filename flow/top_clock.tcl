# Top clock trunk and tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source $project_root/flow/$level/backend.tcl

# Trunk and balance settings
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_spacing 100.0
# The wide rule covers the trunk's legs on M6 and M7. On M4 and M5, where the
# trunk only drops to its buffers, double width left 18 rect-only markers at
# turns after detailed routing (run 011).
set trunk_rule_layers M6:M7
set balance_rounds 5
# Buffers along the column tree's branch wires at this spacing (um). The
# stream port registers of one clock gate lie along the whole west edge, and
# without repeaters their subtree's branch and leaf wires reached 111.5 to
# 138.5 ps of wire delay and 333 ps of slew at FF (run 012's first starts).
set branch_buffer_distance 50
set divider_sinks {u_clocking/divider$* u_clocking/u_axi_clock_mux/*}

load_database
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

proc microns {value} { return [expr {$value / double($::dbu)}] }

# Clock gates whose registers spread wider than this (um, half perimeter)
# are split into copies, each over a group of them, before the tree is
# built (flow/clock_leaves.tcl)
set gate_span_limit 60.0
source [file join [file dirname [info script]] clock_leaves.tcl]
split_wide_gates $gate_span_limit
detailed_placement

# The copies share their gate's enable and test-enable nets, which now reach
# across the copies' groups. The test enable is held by case analysis in both
# modes, so no later repair sees its nets: left so, they reached 877.5 ps of
# slew at SS after the global route (trial on run 014's placement). Repair
# with both test inputs free, as the placement stage does for the scan enable.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Place one buffer at x, y (um) fed by the input net; returns its output net
proc place_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [new_net [string map {clkbuf clknet} $name]]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

# Lay a buffered wire along a path of points, a buffer at the far end and
# at even steps of at most the trunk spacing; returns the last net
proc lay_wire {stem input points} {
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      set span [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
      if {$along <= $span + 1e-6} break
      set along [expr {$along - $span}]
    }
    set fraction [expr {$span > 0 ? $along / $span : 0}]
    set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
    set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
    set net [place_buffer clkbuf_${stem}_$index $::trunk_buffer $x $y $net]
  }
  return $net
}

# Put a chain of delay buffers between a net and the given loads
set delay_counts [dict create]
proc add_delay {stem net loads count x y} {
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    dict incr ::delay_counts $stem
    set number [dict get $::delay_counts $stem]
    set feed [place_buffer clkbuf_${stem}_delay$number $::trunk_buffer $x [expr {$y + 0.27 * ($number % 8)}] $feed]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  return $feed
}

# Find the clock port's net and its sinks
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
set divider_pins {}
set column_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_pins $iterm
  } elseif {[lsearch -exact [lmap pattern $divider_sinks {string match $pattern $name}] 1] >= 0} {
    lappend divider_pins $iterm
  } else {
    lappend column_pins $iterm
  }
}
puts "clock sinks: [llength $lane_pins] lanes, [llength $divider_pins] at the divider, [llength $column_pins] in the column"
if {[llength $lane_pins] != 8 || [llength $divider_pins] != 2} {
  error "expected 8 lane clock pins and 2 divider pins on [$clock_net getName]"
}

# Take the lanes and the divider off the clock net
foreach iterm [concat $lane_pins $divider_pins] {
  $iterm disconnect
}

# Give the column a root buffer at the median of its sinks
set xs {}
set ys {}
foreach iterm $column_pins {
  lassign [$iterm getAvgXY] found x y
  lappend xs [microns $x]
  lappend ys [microns $y]
}
set middle [expr {[llength $xs] / 2}]
set column_x [lindex [lsort -real $xs] $middle]
set column_y [lindex [lsort -real $ys] $middle]
set trunk_nets {}
set column_net [place_buffer clkbuf_column $trunk_buffer $column_x $column_y $clock_net]
foreach iterm $column_pins {
  $iterm disconnect
  $iterm connect $column_net
}
set column_root [$block findInst clkbuf_column]
puts [format "column root at %.1f %.1f" $column_x $column_y]

# Build the column's tree with the clock gates' subtrees counted, now
# that the lanes' insertion is no longer on this net
# The column root is fed by the spur below, not from the port, so the
# wire from the port to it gets no repair here: with -repair_clock_nets the
# tree builder buffered it with eight BUFx24 along the channel, which drove
# nothing once the spur took over (the chain's first wire saw 712 ps of slew
# at global route, run 012's first start).
# Leaves as in the lane: clusters of at most 20 registers within 15 um, and
# each leaf buffer at its registers' centroid where it stood 10 um or more
# away. With the stock clusters a stream port's leaf buffer drove 12
# registers over a wire of 133.6 ps, with 403 ps of slew at their clock pins
# at FF, and those registers missed hold by 213 ps (run 012's first start).
clock_tree_synthesis -sink_clustering_enable -apply_ndr none \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 20 -sink_clustering_max_diameter 15 \
  -distance_between_buffers $branch_buffer_distance
set trunk_nets {}

# The clusters' diameter did not hold at the stream ports, whose registers
# stand in a line along the west edge: leaves of 20 registers spanned up to
# 357 um (u_act_port, run 012) with 367.5 ps of slew at their clock pins at
# TT. Each leaf wider than leaf_span_limit is split along its length, with a
# copy of its buffer for each part.
set leaf_span_limit 40.0
split_wide_leaves $leaf_span_limit
report_wide_leaves $leaf_span_limit
centre_leaf_drivers 10
dummies_to_drivers

# A clock gate drives its subtree's root buffer, which the tree builder puts
# at the subtree's centre, some way from the gate. Where that wire spans more
# than gate_wire_limit, the gate is sized up to gate_master_size (the ICGx1
# gates of the stream slots gave 406 ps of slew at their roots).
set gate_wire_limit 25.0
set gate_master_size 4
set sized_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $gate_wire_limit} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx${gate_master_size}_ASAP7_75t_$vt]
  incr sized_gates
}
puts "clock gates sized up for their subtree wires: $sized_gates"

# Lay the trunk from the corner pin down the east strip and west along the
# channel to the root at the lanes' middle
[$column_root findITerm A] disconnect
set pin_xs {}
set pin_ys {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_xs [microns $x]
  lappend pin_ys [microns $y]
}
set lane_xs [lsort -unique -real $pin_xs]
set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set root_x [expr {([lindex $lane_xs 0] + [lindex $lane_xs end]) / 2}]
set die [$block getDieArea]
set strip_x [expr {[microns [$die xMax]] - $east_strip / 2}]
set port_y [microns [$die yMax]]
set root_net [lay_wire trunk $clock_net [list [list $strip_x $port_y] [list $strip_x $channel_y] [list $root_x $channel_y]]]
puts [format "root at %.1f %.1f after [llength $trunk_nets] trunk nets" $root_x $channel_y]

# Branch from the root to the lane pins in a balanced tree: halves, quarters,
# then the pair of pins above and below the channel at each lane's middle
if {[llength $lane_xs] != 4} { error "expected the lane pins at four x positions, found $lane_xs" }
set quarter [expr {([lindex $lane_xs 1] - [lindex $lane_xs 0]) / 2}]
set branches {}
foreach side {west east} sign {-1 1} pair [list [lrange $lane_xs 0 1] [lrange $lane_xs 2 3]] {
  set half_x [expr {$root_x + $sign * $quarter}]
  set half [place_buffer clkbuf_lanes_$side $trunk_buffer $half_x [expr {$channel_y - 1.0}] $root_net]
  lappend branches [list $side [[$block findInst clkbuf_lanes_$side] findITerm A]]
  set middle_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set quarter_net [place_buffer clkbuf_lanes_${side}_middle $trunk_buffer $middle_x $channel_y $half]
  foreach lane_x $pair {
    set leaf [place_buffer clkbuf_lanes_[expr {int($lane_x)}] $trunk_buffer $lane_x [expr {$channel_y + 1.0}] $quarter_net]
    foreach iterm $lane_pins x $pin_xs {
      if {abs($x - $lane_x) < 1.0} { $iterm connect $leaf }
    }
  }
}

# Run a spur west along the channel to the column's root, and hang the
# divider on the spur's end so that the AXI registers' extra stages count
# from there
set column_edge [expr {$column_width + 2.0}]
set spur_net [lay_wire spur $root_net [list [list $root_x $channel_y] [list $column_edge $channel_y] [list $column_x $column_y]]]
[$column_root findITerm A] connect $spur_net
lassign [[lindex $divider_pins 0] getAvgXY] found x y
set divider_net [place_buffer clkbuf_divider $trunk_buffer [microns $x] [microns $y] $spur_net]
foreach iterm $divider_pins { $iterm connect $divider_net }

# Clock arrivals without derates: the late arrival is then the slow
# corner's and the early one the fast corner's
proc lane_view_mean {corner} {
  set file [open $::lane_abstract/lnu_lane_$corner.lib]
  set text [read $file]
  close $file
  set pattern {TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)}
  foreach type {min max} {
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value($type)]} {
      error "no ${type}_clock_tree_path on the clock pin in the $corner view"
    }
  }
  return [expr {($value(min) + $value(max)) / 2}]
}
set lane_slow [lane_view_mean slow]
set lane_fast [lane_view_mean fast]
puts [format "lane's own latency, mean of its view: %.1f slow, %.1f fast" $lane_slow $lane_fast]

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set axi_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_axi]] { dict set axi_pins [get_full_name $pin] 1 }

proc arrivals {} {
  estimate_parasitics -placement
  foreach name {lane_late lane_early top_late top_early axi_late axi_early} { set $name {} }
  foreach iterm $::lane_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend lane_late [get_property $pin arrival_max_rise]
    lappend lane_early [get_property $pin arrival_min_rise]
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_lane[0-9]+/} $name]} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} continue
    if {[dict exists $::axi_pins $name]} {
      lappend axi_late $late
      lappend axi_early [get_property $pin arrival_min_rise]
    } else {
      lappend top_late $late
      lappend top_early [get_property $pin arrival_min_rise]
    }
  }
  set lanes_slow [expr {[mean $lane_late] + $::lane_slow}]
  set lanes_fast [expr {[mean $lane_early] + $::lane_fast}]
  set result [dict create \
    pins_slow [mean $lane_late] pins_fast [mean $lane_early] \
    spread_slow [expr {[tcl::mathfunc::max {*}$lane_late] - [tcl::mathfunc::min {*}$lane_late]}] \
    lanes_slow $lanes_slow lanes_fast $lanes_fast \
    top_slow [mean $top_late] top_fast [mean $top_early] \
    axi_slow [mean $axi_late] axi_fast [mean $axi_early]]
  puts [format "lane pins %.1f slow (spread %.1f), %.1f fast; lanes' mean %.1f slow, %.1f fast; top %.1f slow, %.1f fast; AXI %.1f slow, %.1f fast" \
    [dict get $result pins_slow] [dict get $result spread_slow] [dict get $result pins_fast] $lanes_slow $lanes_fast \
    [dict get $result top_slow] [dict get $result top_fast] [dict get $result axi_slow] [dict get $result axi_fast]]
  return $result
}

set_propagated_clock [all_clocks]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# Add delay buffers ahead of the loads until the gap that the script
# computes from the arrivals is under half a buffer's delay. The first
# round adds one buffer to learn its delay.
proc balance {stem loads x y gap_script} {
  set step 0.0
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    set gap [apply [list now $gap_script] [arrivals]]
    if {[info exists before]} {
      set step [expr {max(5.0, ($before - $gap) / $added)}]
    }
    puts [format "%s: %.1f ps to make up, %.1f ps a buffer" $stem $gap $step]
    if {$gap <= $step / 2} break
    set added [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
    add_delay $stem [[lindex $loads 0] getNet] $loads $added $x $y
    puts "$stem: added $added delay buffers"
    set before $gap
  }
}

# Balance the top's registers against the lanes' mean. The lanes' own
# latency grows less from fast to slow than the column's tree does, so the
# mean of the slow and fast gaps is brought to zero, which leaves them equal
# and opposite.
set_propagated_clock [all_clocks]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set lanes_gap {expr {([dict get $now lanes_slow] - [dict get $now top_slow] + [dict get $now lanes_fast] - [dict get $now top_fast]) / 2}}
if {[apply [list now $lanes_gap] [arrivals]] > 0} {
  set loads [list [$column_root findITerm A] [[$block findInst clkbuf_divider] findITerm A]]
  balance column $loads [expr {$column_width + 1.0}] [expr {$channel_y - 3.0}] $lanes_gap
} else {
  set loads {}
  foreach branch $branches { lappend loads [lindex $branch 1] }
  balance lanes $loads $root_x [expr {$channel_y - 3.0}] "expr {-\[$lanes_gap\]}"
}

# Bring the AXI registers to the top registers' mean by delay on the divider
set axi_gap {expr {([dict get $now top_slow] - [dict get $now axi_slow] + [dict get $now top_fast] - [dict get $now axi_fast]) / 2}}
balance divider [list [[$block findInst clkbuf_divider] findITerm A]] $column_x [expr {$channel_y + 2.0}] $axi_gap
set now [arrivals]
puts [format "top registers %+.1f ps (slow) and %+.1f ps (fast) from the lanes' mean" \
  [expr {[dict get $now top_slow] - [dict get $now lanes_slow]}] [expr {[dict get $now top_fast] - [dict get $now lanes_fast]}]]
puts [format "AXI registers %+.1f ps (slow) and %+.1f ps (fast) from the top registers" \
  [expr {[dict get $now axi_slow] - [dict get $now top_slow]}] [expr {[dict get $now axi_fast] - [dict get $now top_fast]}]]

# No clock buffer may be left driving nothing, but for the tree builder's
# dummy loads (clkload*), which balance a branch's load
set dangling {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[string match clkload* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  lappend dangling [$inst getName]
}
if {[llength $dangling]} {
  error "[llength $dangling] clock buffers drive nothing: [lrange $dangling 0 9]"
}

# Give the trunk nets a wide, double-spacing rule. The width is the
# narrowest wide one of M6's and M7's width tables (0.16 um, five times the
# minimum): the kit's deck bars even multiples of the minimum width
# (M6.W.3, M7.W.3), and run 017's double width left two M6.W.3 markers at
# a 0.144 um M6 jog of clknet_divider_delay6 (x 32.3 um, y 224.6 um)
set trunk_rule_width 0.16
create_ndr -name clock_trunk -width [list $trunk_rule_layers $trunk_rule_width] \
  -spacing [list $trunk_rule_layers *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk: [llength $trunk_nets] nets with the clock_trunk rule"

detailed_placement

# Repair with propagated clocks
read_constraints_after_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_slack "after the tree"

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
limit_slvt $slvt_target
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies and check the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
check_setup -verbose
report_slack "after repair"
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/clock_latency.txt
report_wide_leaves $leaf_span_limit

save_database
