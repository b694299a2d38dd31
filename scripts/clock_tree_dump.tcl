# Clock trees of a database for scripts/clock_tree_image.py. env: CLOCK_ODB, CLOCK_JSON

proc stop {message} {
  puts stderr "clock_tree_dump: $message"
  exit 1
}

foreach variable {CLOCK_ODB CLOCK_JSON} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "set CLOCK_ODB and CLOCK_JSON"
  }
}
if {![file readable $::env(CLOCK_ODB)]} {
  stop "cannot read $::env(CLOCK_ODB)"
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $::env(CLOCK_ODB)"
}

# Instance names with brackets are kept escaped in the database.
proc find_cell {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  stop "clock cell $name not found in $::env(CLOCK_ODB)"
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock pin
set clock_pin [$block findBTerm clk_core]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  stop "no clk_core port or no net on it in $::env(CLOCK_ODB)"
}
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# generator cells
array set divider {clk_half {u_clock_reset.count_q[0]$_SDFF_PN0_} clk_qtr {u_clock_reset.count_q[1]$_SDFF_PN0_}}
array set mux {clk_core u_clock_reset.u_core_mux.u_cell clk_half u_clock_reset.u_half_mux.u_cell
               clk_qtr u_clock_reset.u_qtr_mux.u_cell}
set ::generator {}
foreach tree {clk_half clk_qtr} {
  dict set ::generator [plain_name [find_cell $divider($tree)]] divider
}
foreach tree {clk_core clk_half clk_qtr} {
  dict set ::generator [plain_name [find_cell $mux($tree)]] mux
}

# What the walk does at a load pin of a clock net. The muxes pass their clock inputs
# only (A1 and B1), and a buffer or inverter is followed whatever its name.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [plain_name $inst]
  if {[dict exists $::generator $name]} {
    set kind [dict get $::generator $name]
    if {($kind eq "divider" && $pin eq "CLK") || ($kind eq "mux" && $pin in {A1 B1})} {
      return $kind
    }
    return other
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return [expr {[$master isBlock] ? "macro" : "register"}]
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && $pin eq "A"} {
    return buffer
  }
  return other
}

# Walks the net below a cell at the given level and records the cells that lead to clock
# pins. A buffer with no output net (the tree builder's dummy loads) and a branch that ends
# in data pins only (such as the phase buffer on a divider output) are counted but not
# recorded. Returns 1 when the net reaches a clock pin.
proc walk {tree net level driver_location} {
  if {[dict exists $::walked [$net getName]]} {
    return 0
  }
  dict set ::walked [$net getName] 1
  set cells {}
  set registers {}
  set macros {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [load_kind $iterm]
    switch $kind {
      register {
        lappend registers [center $inst]
      }
      macro {
        lassign [$iterm getAvgXY] found x y
        lappend macros [expr {$found ? [list $x $y] : [center $inst]}]
      }
      divider {
        lappend cells [center $inst]
        record_cell $tree $inst divider [expr {$level + 1}]
      }
      gate - mux - buffer {
        set below [output_net $inst]
        if {$below eq "NULL" && $kind eq "buffer"} {
          incr ::dummy_loads($tree)
          continue
        }
        if {($below eq "NULL" || ![walk $tree $below [expr {$level + 1}] [center $inst]]) && $kind eq "buffer"} {
          incr ::data_branches($tree)
          continue
        }
        if {$kind eq "buffer" && [dict exists $::leaf_nets [$below getName]]} {
          set kind tap
        }
        lappend cells [center $inst]
        record_cell $tree $inst $kind [expr {$level + 1}]
      }
      default {
        lappend others "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {![llength $cells] && ![llength $registers] && ![llength $macros]} {
    return 0
  }
  if {[llength $registers] || [llength $macros]} {
    dict set ::leaf_nets [$net getName] 1
  }
  if {[llength $others]} {
    lappend ::others($tree) {*}$others
  }
  set record "\{\"name\": \"[plain_name $net]\", \"level\": $level, \"driver\": \[[join $driver_location {, }]\]"
  foreach {key points} [list cells $cells registers $registers macros $macros] {
    append record ", \"$key\": \[[join [lmap point $points {string cat "\[" [join $point {, }] "\]"}] {, }]\]"
  }
  lappend ::nets($tree) "$record\}"
  incr ::register_count($tree) [llength $registers]
  incr ::macro_count($tree) [llength $macros]
  return 1
}

proc record_cell {tree inst kind level} {
  lassign [center $inst] x y
  set name [plain_name $inst]
  lappend ::cells($tree) "\{\"name\": \"$name\", \"master\": \"[[$inst getMaster] getName]\",\
    \"kind\": \"$kind\", \"level\": $level, \"x\": $x, \"y\": $y\}"
  dict set ::reached($tree) $name 1
  dict incr ::kinds($tree) $kind
  if {$level > $::depth($tree)} {
    set ::depth($tree) $level
  }
}

# walks
set ::walked {}
set ::leaf_nets {}
set trees {clk_core clk_half clk_qtr}
foreach tree $trees {
  set ::cells($tree) {}
  set ::nets($tree) {}
  set ::others($tree) {}
  set ::reached($tree) {}
  set ::kinds($tree) {}
  set ::depth($tree) 0
  set ::dummy_loads($tree) 0
  set ::data_branches($tree) 0
  set ::register_count($tree) 0
  set ::macro_count($tree) 0
}
set root_name(clk_core) clk_core
walk clk_core [$clock_pin getNet] 0 $pin_location
foreach tree {clk_half clk_qtr} {
  set inst [find_cell $divider($tree)]
  set root_name($tree) [plain_name $inst]
  record_cell $tree $inst divider 0
  set net [output_net $inst]
  if {$net ne "NULL"} {
    walk $tree $net 0 [center $inst]
  }
}

# checks
set expected(clk_core) [list $mux(clk_core) $divider(clk_half) $divider(clk_qtr)]
set expected(clk_half) [list $mux(clk_half)]
set expected(clk_qtr) [list $mux(clk_qtr)]
foreach tree $trees {
  if {![llength $::nets($tree)]} {
    stop "no clock net found below $root_name($tree)"
  }
  foreach name $expected($tree) {
    if {![dict exists $::reached($tree) $name]} {
      stop "the $tree tree from $root_name($tree) does not reach $name"
    }
  }
  if {!$::register_count($tree)} {
    stop "the $tree tree from $root_name($tree) reaches no register"
  }
  puts [format "%-9s %5d nets %5d cells (%s) %2d levels %6d registers %3d SRAMs" \
    $tree [llength $::nets($tree)] [llength $::cells($tree)] \
    [join [lmap {kind count} [lsort -stride 2 $::kinds($tree)] {string cat $kind " " $count}] {, }] \
    $::depth($tree) $::register_count($tree) $::macro_count($tree)]
  puts [format "%-9s %5d dummy loads, %d buffers to data only, %d data pins on clock nets %s" $tree \
    $::dummy_loads($tree) $::data_branches($tree) [llength $::others($tree)] [lrange $::others($tree) 0 4]]
}

# json
proc box_list {box} {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend die "\[[$point getX], [$point getY]\]"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros "\{\"name\": \"[plain_name $inst]\", \"box\": [box_list [$inst getBBox]]\}"
  }
}
set sections {}
foreach tree $trees {
  lappend sections "\"$tree\": \{\"root\": \"$root_name($tree)\", \"mux\": \"$mux($tree)\",\
    \"levels\": $::depth($tree), \"registers\": $::register_count($tree), \"macros\": $::macro_count($tree),\
    \"dummy_loads\": $::dummy_loads($tree), \"data_pins\": [llength $::others($tree)],\
    \n\"cells\": \[[join $::cells($tree) ",\n"]\],\n\"nets\": \[[join $::nets($tree) ",\n"]\]\}"
}

set out [open $::env(CLOCK_JSON) w]
puts $out "{\"dbu\": [[ord::get_db_tech] getDbUnitsPerMicron], \"database\": \"[file normalize $::env(CLOCK_ODB)]\","
puts $out "\"die\": \[[join $die {, }]\],"
puts $out "\"macros\": \[[join $macros ",\n"]\],"
puts $out "\"clock_pin\": \[[join $pin_location {, }]\],"
puts $out "\"trees\": {[join $sections ",\n"]}}"
close $out
puts "clock_tree_dump: wrote $::env(CLOCK_JSON)"
