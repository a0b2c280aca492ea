# Clock reference on the routed database
# The tree's stage aims the top registers' mean clock arrival at SS at the hand-off reference, but
# on the placement's estimate; repair and routing then moved it by -4.0 to +5.9 ps on three tops
# built alike. Here, on extracted parasitics, the register tree's root delay buffers take the
# threshold voltage (same cell, same footprint, so nothing moves or is routed again) that brings
# the mean nearest to CLOCK_REFERENCE_FINAL.
source $::env(TOP_FLOW)/clock_trunk.tcl
set target $::env(CLOCK_REFERENCE_FINAL)
set block [ord::get_db_block]

set buffers {}
foreach inst [$block getInsts] {
  if {[string match register_root_delay_* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "clock reference: no root delay buffers"
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set before [top_register_mean]
set ::root_mean_start $before
set ::root_probe_pin ""
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {![string match u_part_* [get_full_name $pin]]} {
    set ::root_probe_pin $pin
    break
  }
}
set ::root_probe_start [trunk_arrival $::root_probe_pin]

# each buffer in turn, twice over, to the flavour of its cell that comes nearest
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $buffers {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
      error "clock reference: [$inst getName] is a $name, not a buffer with a threshold flavour"
    }
    unset_dont_touch [get_cells [$inst getName]]
    set best ""
    set best_gap 0
    foreach flavour {R L SL} {
      # the same footprint and wires: the extracted parasitics stand
      replace_cell [get_cells [$inst getName]] ${stem}$flavour
      set gap [expr {abs([root_mean] - $target)}]
      if {$best eq "" || $gap < $best_gap} {
        set best ${stem}$flavour
        set best_gap $gap
      }
    }
    replace_cell [get_cells [$inst getName]] $best
    set_dont_touch [get_cells [$inst getName]]
  }
}
set after [top_register_mean]
set cells [lmap inst $buffers {[$inst getMaster] getName}]
utl::report [format "clock reference: top registers' mean clk arrival at SS %.1f ps, then %.1f ps (target %.1f), root delay %s" \
  $before $after $target $cells]
