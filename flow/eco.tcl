# Engineering change on a routed database: extraction, the record of what
# the repairs change, legalization of the changed cells alone, and the
# reroute of their nets. A level's ECO script sources this, loads its
# corners and its database, sets eco_stem, and calls eco_extract, eco_begin,
# its own repairs, then eco_finish. eco_begin and eco_finish run at global
# scope, where the level's settings and the repairs' state live.

# Extract in a session of its own, because extract_parasitics drops the
# router's patches from the database that it runs on. The cut resistances are
# the kit's setRC.tcl values in ohms, which the technology LEF lacks.
proc extract_routed {database spef} {
  set script $spef.tcl
  set out [open $script w]
  puts $out "read_db $database"
  puts $out "foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {"
  puts $out "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $out "}"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  puts "extracting $database"
  exec openroad -no_init -no_splash -exit -threads 1 $script >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "extraction wrote no $spef" }
}

proc report_corners {label} {
  puts $label
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach delay {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
      puts [format "  %-8s %s slack %.1f ps" $corner $delay $slack]
    }
  }
}

# Extract the input database and annotate it on every loaded corner
proc eco_extract {} {
  set spef $::eco_stem.input.spef
  extract_routed $::env(INPUT_DB) $spef
  read_constraints_after_tree
  read_spef $spef
  report_corners "at detailed route, extracted"
  report_check_types -max_slew -max_capacitance -violators
}

# Track the edits from here: each cell's master and each pin's net
proc eco_begin {} {
  uplevel #0 {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
    global_route -start_incremental
    remove_fillers

    set masters {}
    set connections {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName] }
      }
    }
  }
}

# Legalize and reroute what the repairs changed, and write the routed
# database, its DEF and its netlist
proc eco_finish {} {
  uplevel #0 {
    # Find the new and resized cells and every net whose pins changed
    # A cell that only took another Vt's twin keeps its place and wires:
    # the kit's Vt flavours of a cell differ only in their implant layers
    set changed {}
    set dirty {}
    set vt_swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set fresh [expr {![dict exists $masters $name] || [dict get $masters $name] ne $master}]
      if {$fresh && [dict exists $masters $name] && [regsub {_(L|R|SL)$} [dict get $masters $name] {}] eq [regsub {_(L|R|SL)$} $master {}]} {
        set fresh 0
        incr vt_swapped
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set key $name/[[$iterm getMTerm] getName]
        set old [expr {[dict exists $connections $key] ? [dict get $connections $key] : {}}]
        set new [expr {$net eq "NULL" ? {} : [$net getName]}]
        if {$fresh || $old ne $new} {
          foreach net_name [list $old $new] {
            if {$net_name ne {}} { dict set dirty $net_name 1 }
          }
        }
      }
      if {$fresh} { dict set changed $name 1 }
    }
    set removed 0
    dict for {name master} $masters {
      if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    if {$removed} { error "$removed cells were removed by the repair" }
    puts "ECO: [dict size $changed] new or resized cells, $vt_swapped swapped to another Vt in place, [dict size $dirty] nets to reroute"

    # Keep new cells off the die's edge. A hold buffer that the repair put at
    # its input port's pin, against the edge, left the port's net with no
    # route to it: sum_in_data[201] in the top (hold buffer at x 0.108 um,
    # DRT-0206) and cmd_in_2[75] in the lane (x 0.144 um, unrouted; run 014)
    set die [$block getDieArea]
    set clearance [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
    set moved_in 0
    dict for {name flag} $changed {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      set nx [expr {max($x, [$die xMin] + $clearance)}]
      set nx [expr {min($nx, [$die xMax] - $clearance - [$box getDX])}]
      set ny [expr {max($y, [$die yMin] + $clearance)}]
      set ny [expr {min($ny, [$die yMax] - $clearance - [$box getDY])}]
      if {$nx != $x || $ny != $y} {
        $inst setLocation $nx $ny
        incr moved_in
      }
    }
    puts "new or resized cells moved off the die's edge: $moved_in"

    # Legalize only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus PLACED
        continue
      }
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Refill with each Vt's own fill, as the global-route stage does
    set fill_cells [concat {*}[lmap vt {L R SL} { lmap cell $fill_cells { regsub {_L$} $cell _$vt } }]]
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # Add the nets of every cell beside a new or resized one. On a routed block
    # the router can stop with DRT-1231 (a pin without access point) at a pin
    # whose old wire it keeps, on cells that were not changed, so the wires of
    # the changed cells' neighbours go too. Halos are in database units.
    set halo_x 2000
    set halo_y 270
    set bin 5000
    set bins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
          dict lappend bins $x,$y $inst
        }
      }
    }

    proc cell_nets {inst} {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
      }
      return $nets
    }

    proc neighbours {inst} {
      global bins bin halo_x halo_y
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $halo_x}]
      set x1 [expr {[$box xMax] + $halo_x}]
      set y0 [expr {[$box yMin] - $halo_y}]
      set y1 [expr {[$box yMax] + $halo_y}]
      set found {}
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} continue
          foreach other [dict get $bins $x,$y] {
            set near [$other getBBox]
            if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} continue
            dict set found [$other getName] $other
          }
        }
      }
      return [dict values $found]
    }

    set adjacent {}
    dict for {name flag} $changed {
      foreach other [neighbours [$block findInst $name]] {
        if {[dict exists $changed [$other getName]]} continue
        dict set adjacent [$other getName] 1
        foreach net_name [cell_nets $other] { dict set dirty $net_name 1 }
      }
    }
    puts "cells beside the changed ones: [dict size $adjacent], nets to reroute: [dict size $dirty]"
    if {[dict size $changed] > 0 && [dict size $adjacent] == 0} {
      error "no cell found beside [dict size $changed] changed cells"
    }

    proc destroy_wires {names} {
      set count 0
      foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
      }
      return $count
    }

    # Drop the old wiring and route again
    puts "wires removed: [destroy_wires [dict keys $dirty]]"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    pin_access
    write_db $eco_stem.unrouted.odb

    # Route in a session of its own from the saved database, since a failed
    # detailed_route leaves the router's copy of the design behind. Where the
    # router names a pin without access point (DRT-1231), or a net whose wire
    # it left in pieces (DRT-0206, seen on a port net whose new hold buffer
    # stands at the die's edge), the wires of every net on the cells of that
    # pin or net and on their neighbours are dropped as well, and the route
    # repeated. The session's whole output goes to a log of its own, since the
    # router writes the broken net's name outside its logger.
    proc route_saved {attempt nets} {
      global eco_stem reports
      set log $reports/eco_route_$attempt.log
      set script $eco_stem.route.tcl
      set out [open $script w]
      puts $out "source $::project_root/flow/common.tcl"
      puts $out "read_libraries"
      puts $out "read_db $eco_stem.unrouted.odb"
      puts $out "set block \[ord::get_db_block\]"
      puts $out "foreach name [list $nets] {"
      puts $out "  set net \[\$block findNet \$name\]"
      puts $out "  if {\[\$net getWire\] ne \"NULL\"} { odb::dbWire_destroy \[\$net getWire\] }"
      puts $out "}"
      puts $out "detailed_route -no_pin_access -output_drc $reports/eco_route_drc.rpt -output_maze $reports/eco_maze.log -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1"
      puts $out "set violations \[drt::detailed_route_num_drvs\]"
      puts $out "puts \"routing violations: \$violations\""
      puts $out "if {\$violations != 0} { error \"\$violations routing violations remain\" }"
      puts $out "if {!\[design_is_routed -verbose\]} { error \"unrouted nets remain\" }"
      puts $out "write_def $eco_stem.def"
      puts $out "write_verilog $eco_stem.v"
      puts $out "save_database"
      close $out
      file delete $log
      puts "detailed route, attempt $attempt, [llength $nets] more wires dropped"
      set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >& $log}]
      if {![file exists $log]} { error "detailed route, attempt $attempt, wrote no $log" }
      set in [open $log]
      set text [read $in]
      close $in
      puts -nonewline $text
      if {!$failed} { return {} }
      set pins [lmap {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]
      set broken [lmap {line net} [regexp -all -inline -line {checkConnectivity break, net (\S+)} $text] { set net }]
      lappend broken {*}[lmap {line net} [regexp -all -inline -line {ODB-0232\] Net (\S+) is not routed} $text] { set net }]
      if {[llength $pins] == 0 && [llength $broken] == 0} { error "detailed route, attempt $attempt, failed" }
      return [list $pins $broken]
    }

    # The cells of a pin's path or on a net, with their neighbours
    proc pin_cells {pin} {
      set inst [$::block findInst [string range $pin 0 [string last / $pin]-1]]
      if {$inst eq "NULL"} { error "the router names $pin, whose cell is not in the block" }
      return [concat $inst [neighbours $inst]]
    }
    proc net_cells {name} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { error "the router names net $name, which is not in the block" }
      set cells {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        lappend cells $inst {*}[neighbours $inst]
      }
      return $cells
    }

    set extra {}
    set attempts 6
    for {set attempt 1} {1} {incr attempt} {
      set named [route_saved $attempt $extra]
      if {[llength $named] == 0} break
      lassign $named pins broken
      if {$attempt == $attempts} {
        error "after $attempts attempts, pins without access point: $pins; broken nets: $broken"
      }
      set cells {}
      foreach pin $pins {
        puts "no access point at $pin"
        lappend cells {*}[pin_cells $pin]
      }
      foreach name $broken {
        puts "net left in pieces: $name"
        lappend extra $name
        lappend cells {*}[net_cells $name]
      }
      foreach cell $cells { lappend extra {*}[cell_nets $cell] }
      set extra [lsort -unique $extra]
    }
  }
}
