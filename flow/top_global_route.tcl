# Top global route: the shared stage (flow/global_route.tcl) with the setup
# repair's buffer removal left out. At the top, the setup repair after global
# routing took the hold buffers off the paths from the stream handshake
# inputs to the output port's clock gates and put them back in turn, and the
# incremental router stopped with GRT-0228 (an edge's usage at 65,534) after
# 80 rounds (run 012). Those gates' enables miss setup because a gate is
# clocked at the top of its subtree, about 400 ps before the registers'
# mean arrival from which the input budget counts; removing hold buffers
# does not mend that.

rename repair_timing stock_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
  }
  stock_repair_timing {*}$args
}

# Repair slew and capacitance with a margin, since the extracted wires of
# run 013's routed top gave slews up to 27% above the global route's
# estimate (408 ps at output1873/A against the kit's 320 ps at SS), more than
# the ECO's repair could mend
rename repair_design stock_repair_design
proc repair_design {args} {
  stock_repair_design -slew_margin 20 -cap_margin 20 {*}$args
}

source [file join [file dirname [info script]] global_route.tcl]
