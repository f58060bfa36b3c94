# Flow stage set-up

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $project_root/build/flow/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
}
set reports $build/reports
file mkdir $reports

source $project_root/flow/$level/settings.tcl
set_thread_count $::env(NUM_CORES)

# The lane's views for the top level
set lane_abstract $project_root/build/flow/lnu_lane/abstract
if {[info exists ::env(LANE_ABSTRACT)]} {
  set lane_abstract $::env(LANE_ABSTRACT)
}

# Cell libraries
set vt_tags {L R SL}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_256x32.lef]

proc corner_libraries {corner} {
  global platform_dir level project_root
  set dir $platform_dir/lib/NLDM
  set kit [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
  }

  # The fakeram macros have one typical view, read in both corners
  if {$level eq "lnu_lane"} {
    lappend files $dir/fakeram_256x64.lib $dir/fakeram7_256x32.lib
  } else {
    lappend files $::lane_abstract/lnu_lane_$corner.lib
  }
  return $files
}

proc read_libraries {{corners {slow fast}}} {
  source $::platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global platform_dir vt_tags level project_root
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$level eq "lnu_lane"} {
    foreach lef $::macro_lefs { read_lef $lef }
  } else {
    read_lef $::lane_abstract/lnu_lane.lef
  }
}

# Read the previous stage's database with its libraries
proc load_database {} {
  read_libraries
  read_db $::env(INPUT_DB)
}

proc read_constraints {mode} {
  global project_root level platform_dir
  read_sdc $project_root/constraints/$level.$mode.sdc
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
}

proc save_database {} {
  write_db $::env(OUTPUT_DB)
}

# Spans that the layer's supply wires cover across the tracks, widened by
# the clearance: heights for a horizontal layer, x for a vertical one
proc supply_spans {layer {clearance 0.1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} continue
        if {$horizontal} {
          lappend spans [list [expr {[$wire yMin] / double($dbu) - $clearance}] [expr {[$wire yMax] / double($dbu) + $clearance}]]
        } else {
          lappend spans [list [expr {[$wire xMin] / double($dbu) - $clearance}] [expr {[$wire xMax] / double($dbu) + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# Pin slots on the tracks of the given layers between two coordinates, clear
# of the supply wires, as {coordinate layer} sorted along the edge.
# Horizontal layers give heights for the east and west edges, vertical ones
# give x for the north and south.
proc edge_slots {layers low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach layer $layers {
    set spans [supply_spans $layer]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    foreach track $tracks {
      set coordinate [expr {$track / double($dbu)}]
      if {$coordinate < $low || $coordinate > $high} continue
      set clear 1
      foreach span $spans {
        if {$coordinate > [lindex $span 0] && $coordinate < [lindex $span 1]} { set clear 0; break }
      }
      if {!$clear} continue
      lappend slots [list $coordinate $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Place pins on an edge, spread evenly over the slots
proc place_edge_pins {names slots edge length} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] pins for [llength $slots] slots on the $edge edge"
  }
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set slot [lindex $slots [expr {int(floor(($index + 0.5) * [llength $slots] / double($count)))}]]
    place_edge_pin [lindex $names $index] {*}$slot $edge $length
  }
}

proc place_edge_pin {name coordinate layer edge length} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set thickness [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set half [expr {$length / 2}]
  switch $edge {
    west  { set location [list [expr {[$die xMin] / double($dbu) + $half}] $coordinate]; set size [list $length $thickness] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $half}] $coordinate]; set size [list $length $thickness] }
    south { set location [list $coordinate [expr {[$die yMin] / double($dbu) + $half}]]; set size [list $thickness $length] }
    north { set location [list $coordinate [expr {[$die yMax] / double($dbu) - $half}]]; set size [list $thickness $length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Drop every supply pin shape that is not on the given layer
proc keep_supply_pins {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
      set kept {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
      }
      foreach rect $kept {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# Instances of the lane's macros, found by master
proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}
