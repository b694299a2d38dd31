# Timing of a port set at the clk_core pin, for the views and for the model check

# For an input, setup and hold as a Liberty model states them: the path into the block plus
# the check, less the capture clock's latency from the pin. For an output, the clock-to-output
# time from the clk_core edge at the pin. Each comes from the worst path of the port set. The
# resets are left out, because set_max_delay bounds them with no clock.
proc pin_figure {ports direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -sort_by_slack]
  }
  set end [lindex $ends 0]
  if {$end eq "" || [$end is_unconstrained] || [$end is_path_delay]} {
    return {}
  }
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  if {$direction eq "output"} {
    return [list [get_full_name [get_property $end endpoint]] [get_name [get_property $end startpoint_clock]] $arrival]
  }
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set inside [expr {$arrival - $start}]
  set check [expr {[$end margin] * 1e12}]
  set latency [expr {[$end target_clk_delay] * 1e12}]
  set value [expr {$side eq "max" ? $inside + $check - $latency : $latency + $check - $inside}]
  return [list [get_full_name [get_property $end startpoint]] [get_name [get_property $end endpoint_clock]] $value]
}
