# Spare cells out of a copy of the base

# Close each chain round its spare flop and take the spares out
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr spare_count
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "ECO: $spare_count spare cells taken out"
