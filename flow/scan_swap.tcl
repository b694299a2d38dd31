# Scan insertion, step 1: every DFFHQN becomes the SDFH of the same drive and Vt, SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]

# The divider counter stays a plain flop: its outputs are the divided clocks.
set keep_pattern {^u_clock_reset\.count_q}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 201 "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  if {[regexp $keep_pattern [string map {\\ {}} [$inst getName]]]} {
    incr kept
    continue
  }

  # swapMaster needs equal pin counts, so the scan flop replaces the instance under its name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  incr swapped
}

utl::info FLW 203 "scan swap: $swapped flops to SDFH, $kept divider flops kept"
