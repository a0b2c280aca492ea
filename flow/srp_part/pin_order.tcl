# srp_part pin order on the spine edge, south to north, buses from bit 0
# The clock comes first, at the south end. The LLR port follows, nearest the read-modify-write
# channels, then the aggressor port, the sense streams, pass control, resets and scan, and the
# ring at the north end.
set pin_order {
  clk
  llr_data llr_valid llr_last llr_ready
  agg_data agg_phase agg_req_valid agg_req_addr
  sense0_data sense0_valid sense0_ready sense1_data sense1_valid sense1_ready
  pass_valid pass_index pass_nbr pass_done
  rst_n part_id scan_en scan_in scan_out
  ring_rst_n ring_clk ring_in ring_out
}

# Bits of every port in that order, as {name ...}; each port must appear exactly once.
proc ordered_pins {block order} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base index]} {
      error "pin order: cannot read port $name"
    }
    if {$index eq ""} {
      set index -1
    }
    dict lappend found $base [list $index $name]
  }
  set pins {}
  foreach base $order {
    if {![dict exists $found $base]} {
      error "pin order: no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $found $base]] {
      lappend pins [lindex $bit 1]
    }
    dict unset found $base
  }
  if {[dict size $found]} {
    error "pin order: ports missing from the order: [dict keys $found]"
  }
  return $pins
}
