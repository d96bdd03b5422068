# Core sizing

# Bar the flow's barred cells in this stage too
# The floorplan stage resizes cells for setup after this hook, and unlike
# the later stages it sets no bar of its own, so it took over 3,000 weak xp
# cells into the netlist.
set_dont_use $::env(DONT_USE_CELLS)

# Keep a given outline
# A run given the flow's DIE_AREA and CORE_AREA, such as a comparison in the
# base's floorplan, takes that outline unsized. The floorplan refuses a
# utilization beside them, so the utilization is dropped.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  unset ::env(CORE_UTILIZATION)
  puts "Core sizing: outline given, die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

# Scan flops replace plain flops after the floorplan, and taps come with the
# rows. Both are counted here so that the floorplan starts at the target.
set block [ord::get_db_block]
set db [ord::get_db]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, scan flops at their own size
set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  set scan_name [regsub {^DFFHQN?x([1-4])_} [$master getName] {SDFHx\1_}]
  if {$scan_name ne [$master getName]} {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
  }
  set scan_area [expr {$scan_area + $area}]
}

# Estimate taps: one every 25 um along each row, plus both row ends
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set row_height 0.27
set core_area [expr {$scan_area / $target}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
  set width [expr {$core_area / $height}]
  set taps [expr {($height / $row_height) * ($width / 25.0 + 2)}]
  set core_area [expr {($scan_area + $taps * $tap_area) / $target}]
}

# Keep the checkpoint table's column tall enough for rows with taps below it
set checkpoint [$db findMaster fakeram_256x128]
if {$checkpoint ne "NULL"} {
  set min_height [expr {double([$checkpoint getHeight]) / $dbu + $::env(MACRO_EDGE_GAP)}]
  if {$height < $min_height} {
    set height $min_height
    set width [expr {$core_area / $height}]
    set ::env(CORE_ASPECT_RATIO) [format %.4f [expr {$height / $width}]]
    puts "Core sizing: aspect ratio raised to $::env(CORE_ASPECT_RATIO) for the checkpoint table"
  }
}

# Hand the floorplan the utilization that gives this core
set ::env(CORE_UTILIZATION) [format %.3f [expr {100.0 * $synth_area / $core_area}]]
puts [format "Core sizing: synthesized %.0f um2, with scan and taps %.0f um2, core %.0f um2 (%.1f x %.1f um)" \
  $synth_area [expr {$scan_area + $taps * $tap_area}] $core_area $width $height]
puts "Core sizing: CORE_UTILIZATION set to $::env(CORE_UTILIZATION) for the synthesized netlist"
