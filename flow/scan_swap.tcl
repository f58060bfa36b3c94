# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_database

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops first, since the loop below replaces them
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap each DFFHQN for the SDFH of the same drive and Vt, keeping its name.
# The masters differ in their pins, so the instance is made anew.
set swapped 0
foreach inst $flops {
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"

# Check that no plain flop or latch remains
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
  error "$plain flops or latches have no scan twin"
}

global_connect
save_database
