# Placed design check

# The placed level must have every endpoint constrained, every constraint
# matching an object, every macro legal and every supply pin connected.
# Inputs come from the environment: CHECK_DEF, CHECK_LEFS, CHECK_LIBS,
# CHECK_SDC and CHECK_LEVEL.

set failures 0

proc pass {rule message} {
  puts "PASS $rule: $message"
}

proc fail {rule message} {
  global failures
  incr failures
  puts "FAIL $rule: $message"
}

# Read the placed level
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "Read $::env(CHECK_LEVEL): [llength [$block getInsts]] instances"

# Read the constraints and count objects they name that do not exist
set log [file join [file dirname $::env(CHECK_DEF)] placed_check_sdc.log]
set setup_log [file join [file dirname $::env(CHECK_DEF)] placed_check_setup.log]
sta::redirect_file_begin $log
read_sdc $::env(CHECK_SDC)
sta::redirect_file_end
set stream [open $log]
set sdc_text [read $stream]
close $stream
set unmatched [regexp -all -line {(not found|matches no|no .* matched)} $sdc_text]
if {$unmatched == 0} {
  pass sdc "every constraint names existing objects"
} else {
  fail sdc "$unmatched constraint objects match nothing (see $log)"
}

# Check that every timing endpoint is constrained
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set stream [open $setup_log]
set setup_text [read $stream]
close $stream
if {[regexp {[Uu]nconstrained endpoints[^\n]*\n((?:\s+\S+\n)+)} $setup_text -> names]} {
  fail endpoints "[llength $names] unconstrained endpoints, first [lindex $names 0]"
} else {
  pass endpoints "no unconstrained endpoint"
}

# Check macros: placed, inside the die, on the grid, clear of each other
set core [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail macros "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside} {
    fail macros "$name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail macros "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail macros "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$macros == 0} {
  fail macros "no macro found"
} else {
  pass macros "$macros macros read"
}

# Check that every supply pin of every instance is on a supply net
set open_supplies 0
set first_open ""
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$first_open eq ""} {
        set first_open "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
if {$open_supplies == 0} {
  pass supplies "every supply pin is on a supply net"
} else {
  fail supplies "$open_supplies supply pins unconnected, first $first_open"
}

# Check the supply nets for shapes
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    fail supplies "[$net getName] has no grid"
  } else {
    pass supplies "[$net getName] has [llength [$net getSWires]] special wires"
  }
}

puts "Placed check: $failures failed"
if {$failures > 0} {
  exit 1
}
