# Scan flop swap

# Flops with an asynchronous clear (the synchronizers and the reset
# synchronizer) have no scan twin in the library and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect plain rising-edge flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN?x[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each by the scan flop of the same drive and threshold voltage
set swapped 0
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_(.*)$} $master_name -> has_qn drive vt
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]

  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect [dict get $nets D]
  [$scan_inst findITerm CLK] connect [dict get $nets CLK]
  [$scan_inst findITerm SE] connect $scan_en_net

  # The scan flop has only QN, so a flop with Q gets an inverter
  if {$has_qn eq "N"} {
    if {[dict get $nets QN] ne "NULL"} {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict get $nets Q] ne "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_${vt}"] "${name}_scan_inv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops, $inverted of them with an output inverter"
