# Taps and end caps
# The kit wants a tap within 30 um of every cell along its row. Rows are cut 1.08 um clear of
# the macros, and the pieces in the read-modify-write channels get a tap at each end.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The strip east of the macro block is kept free of cells, so its row pieces and their taps go.
set block [ord::get_db_block]
set block_east 0
set block_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set block_east [expr {max($block_east, [$box xMax])}]
    set block_north [expr {max($block_north, [$box yMax])}]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $block_east || [$box yMin] >= $block_north} {
    continue
  }
  foreach inst [$block getInsts] {
    set place [$inst getBBox]
    if {[$place xMin] >= [$box xMin] && [$place yMin] == [$box yMin] && \
        [string match *WELLTAP* [[$inst getMaster] getType]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "tapcell: $removed row pieces of the strip removed"
