# Bank clock pins leave the clock net before the tree is built
# Left on it, the tree builder puts the banks on the partitions' macro tree and clocks them
# well ahead of the registers that feed and read them. post_cts.tcl hangs each one on the
# nearest leaf of the register tree instead.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins [$inst getName]
  $pin disconnect
}
if {[llength $::bank_clock_pins] != 8} {
  error "pre cts: [llength $::bank_clock_pins] bank clock pins taken off, 8 expected"
}
utl::report "Took [llength $::bank_clock_pins] bank clock pins off the clock net"

source $::env(COMMON_FLOW)/pre_cts.tcl
source $::env(TOP_FLOW)/scan_enable.tcl

# Partition clock pins leave the clock net too, and get a trunk of their own after the tree
# (clock_trunk.tcl).
source $::env(TOP_FLOW)/clock_trunk.tcl
partition_clocks_off
