# Before the clock tree: the SRAM clock pins come off the clock net.
#
# The tree builder puts macro clock pins on a macro tree of its own, which clocked the SRAMs later
# than the registers that feed them (run r2's clock tree trial: hold stalled at -63.9 ps on the
# register file inputs). The clocking plan hangs them on the register tree instead, which
# post_cts.tcl does once the tree is built.

set ::psch_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::psch_sram_clock_pins [list [$inst getName] [$mterm getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::psch_sram_clock_pins] == 0} {
  utl::error FLW 950 "no macro clock pin found"
}
utl::info FLW 951 "[llength $::psch_sram_clock_pins] macro clock pins taken off their clock nets for the tree"
