# SRAM clock arrival against the core registers on the macro's read and write paths

proc core_register_names {} {
  set names {}
  foreach cell [all_registers -clock [get_clocks clk_core] -cells] {
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}

# Clock pins of the core registers that capture the macro's read data or launch its inputs.
proc sram_partner_pins {macro core_registers} {
  set cells {}
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells $macro] -filter "direction == output"] \
                 -endpoints_only -flat] {
    lappend cells [get_cells -of_objects $pin]
  }
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      lappend cells $cell
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[dict exists $core_registers [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc mean_clock_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}
