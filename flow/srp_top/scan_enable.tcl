# scan_en branch to the partitions
# In mode shift the chip takes 40% of the cycle before scan_en reaches the top's pin, and the
# partitions' budget leaves the top about 450 ps from its pin to theirs. Deep in the fanout tree
# of the top's own scan flops the branch took up to 1.4 ns, so the four partition pins get a
# buffer of their own on the tree's root, beside the port's input buffer.
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set block [ord::get_db_block]
set port_loads [load_pins [[$block findBTerm scan_en] getNet]]
if {[llength $port_loads] != 1} {
  error "scan enable: the scan_en port drives [llength $port_loads] pins, one input buffer expected"
}
set input_buffer [[lindex $port_loads 0] getInst]
set root [[$input_buffer findITerm Y] getNet]
if {$root eq "NULL"} {
  error "scan enable: [$input_buffer getName] drives no net"
}

# The root buffer beside the port drives the north partitions' pins, and a repeater in each
# channel beside a bank column drives a south partition's pin. They are kept from resizing,
# which would take them down to the weakest cell that meets slew, since scan_en has no setup
# constraint in the layout flow.
proc branch_buffer {block name input location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

proc move_pin {pin net root} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net

  # A tree buffer that fed only this pin is left with no load: take it out, and any before it.
  while {$old ne "NULL" && $old ne $root && ![llength [load_pins $old]]} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

foreach part {nw sw ne se} {
  set enable_pin($part) [[$block findInst u_part_$part] findITerm scan_en]
  lassign [$enable_pin($part) getAvgXY] found pin_x($part) pin_y($part)
  if {!$found} {
    error "scan enable: u_part_$part/scan_en has no place"
  }
}
set branch [branch_buffer $block scan_en_partitions $root [$input_buffer getLocation]]
set middle [expr {([lindex [$input_buffer getLocation] 1] + $pin_y(sw)) / 2}]
set west [branch_buffer $block scan_en_partitions_west $branch [list [expr {$pin_x(sw) + 12000}] $middle]]
set east [branch_buffer $block scan_en_partitions_east $branch [list [expr {$pin_x(se) - 12000}] $middle]]
move_pin $enable_pin(nw) $branch $root
move_pin $enable_pin(ne) $branch $root
move_pin $enable_pin(sw) $west $root
move_pin $enable_pin(se) $east $root
utl::report "scan enable: the partitions' scan_en pins hang on scan_en_partitions, beside [$input_buffer getName]"
