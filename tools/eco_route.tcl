# laypnr's own steps of the release 1.1 ECO, sourced by flow/srp_top_eco/eco.tcl
# follow_edits opens a session on the routed database before the edits, and routes the nets
# that they changed afterwards. repair_routed_timing then repairs setup, hold and limits on
# extracted parasitics and routes its own cells, with the margins of the 1.0 ECO stage.
set_signoff_parts -noise_cures 0

proc eco_open {} {
  follow_edits
}

# The routes rebuilt from the loaded wires already fill the gcells past the capacity that the
# first global route kept in reserve, so the new nets took detours of tens of microns round
# tracks that were free. The incremental route counts every track.
set_global_routing_layer_adjustment M2-M7 $::env(ECO_LAYER_ADJUSTMENT)

proc eco_route {} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES) -exact -for_timing"]
  utl::report "eco: routed the changed nets: $result"
}

proc eco_repair {} {
  with_output_to_variable before {
    report_worst_slack -max
    report_worst_slack -min
  }
  repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES) -exact -for_timing" -setup_margin 5 -hold_margin 6
  with_output_to_variable after {
    report_worst_slack -max
    report_worst_slack -min
  }
  utl::report "eco: repair on extracted parasitics\nbefore:\n$before\nafter:\n$after"
}
