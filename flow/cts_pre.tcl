# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock net before the tree is built, or the tree
# builder puts them on a macro tree of their own, ahead of the flops by an amount that it
# chooses. They are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
