# Detach SRAM clock pins

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree
# is built and put on the register tree afterwards.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }

    # Remember the registers of the same clock net to find its leaves later
    set registers {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers [[$sink getInst] getName]
      }
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $registers]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::detached_clock_pins] SRAM clock pins detached"
