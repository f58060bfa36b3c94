# Timing at placement

source [file join [file dirname [info script]] common.tcl]
load_database

set mode $::env(MODE)
read_constraints $mode

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. Free the scan enable
# here, so that shift paths are timed along with the functional ones.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Check that every endpoint is constrained
check_setup -verbose

# Report setup at the slow corner and hold at the fast one
set report $reports/timing.$mode.txt
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "wrote $report"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
