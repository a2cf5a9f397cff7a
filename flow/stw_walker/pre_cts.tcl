# ============================================================================
# pre_cts.tcl
# Walker SRAM clocks taken off the tree builder
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]

# The tree builder puts the SRAMs on a separate macro tree, which clocked
# them about 140 ps after the registers that capture their read data. Their
# clock pins are therefore taken off before the tree is built and joined to
# the register tree afterwards (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend ::sram_clock_pins $pin
      $pin disconnect
      incr found
    }
  }
  if {!$found} {
    error "pre_cts: [$inst getName] has no connected clock pin"
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

source [file join [file dirname [info script]] clock_rooms.tcl]
