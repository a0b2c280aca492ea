# Congestion map of a placement, in a scratch session (CONGESTION_ODB, CONGESTION_REPORT)
# Every signal and clock wire is taken off first, so that global routing counts every net of the
# placement with the route's layers and adjustment.
read_db $::env(CONGESTION_ODB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
