# The kit's transition limit on the input pins of the lane's timing views.
# write_timing_model writes no limit, so the top's repairs did not mend the
# slew at the lanes' inputs and sign-off's electrical check of the top did
# not judge it: on run 018's second-ECO top, timed with its extraction at
# SS (run 019), 29 lane inputs were over the kit's 320 ps, among them
# u_lane7/scan_en at 1,198 ps, u_lane7/test_mode at 984 ps and
# u_lane0/cmd_in_3[9] at 369 ps, while the lane's own sign-off assumes a
# BUFx4 at each input.
set view_input_transition_ps 320

# Add max_transition after each "direction : input;" of a Liberty file,
# bus groups and their pins alike; the views' time unit is 1 ps
proc limit_view_inputs {lib} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
      lappend out "${indent}max_transition : $::view_input_transition_ps;"
      incr added
    }
  }
  if {![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]]} {
    error "$lib: time unit is not 1ps"
  }
  if {$added == 0} { error "$lib: no input pin found" }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "input pins and buses given max_transition $::view_input_transition_ps ps: $added"
}
