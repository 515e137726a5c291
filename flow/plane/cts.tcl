# SRAM CLOCK PINS
# The SRAM clock pins leave core_clk before the tree is built, so that the
# tree balances the registers and clock gates alone. post_cts.tcl drives the
# SRAMs from a branch of their own, about 0.8 ns ahead of the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::plane_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 940 "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk."
    }
    $iterm disconnect
    lappend ::plane_sram_clock_pins $iterm
  }
}
utl::info FLW 941 "[llength $::plane_sram_clock_pins] SRAM clock pins taken off core_clk for the tree."
