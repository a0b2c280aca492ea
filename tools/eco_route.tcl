# The router's own steps of the release 1.3 ECO, sourced by flow/srp_top_eco/eco.tcl
# follow_edits opens a session on the routed database before the edits and routes the nets that
# they changed afterwards, on extracted parasitics.
set_signoff_parts -noise_cures 0

proc eco_open {} {
  follow_edits
}

proc eco_route {} {
  set route_args {}
  if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
    set route_args [list -top_routing_layer $::env(ECO_TOP_LAYER)]
  }
  set result [follow_edits -detailed -route_args $route_args \
    -extract_args "-ext_model_file $::env(RCX_RULES) -exact -for_timing"]
  utl::report "eco: routed the changed nets: $result"
  with_output_to_variable slack {
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
  }
  utl::report "eco: after routing\n$slack"
}
