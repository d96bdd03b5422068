# Port buffers

# The flow buffers no ports, so that placement keeps its guides. Each port
# then gets a buffer at its pin here, after the chains are stitched, so that
# every port that switches has a cell of its own and hold repair has a net
# to work on behind it. Clocks have their own trees, and a port whose net
# meets buffers alone, such as scan_en with its tree, is left as it is.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_master [$db findMaster "BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in {clk hclk}} {
    continue
  }
  set others 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }

  # Insert the buffer between the port and everything else on its net
  set name "port_buffer_$port_buffers"
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Place it at the pin
  set box [[lindex [$port getBPins] 0] getBBox]
  set die [$block getDieArea]
  $buffer setLocation [expr {min(max([$box xMin], 0), [$die xMax] - $dbu)}] \
    [expr {min(max([$box yMin], 0), [$die yMax] - $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "Port buffers: $port_buffers ports get a buffer at the pin"
