# The router's own steps of the release 1.4 ECO, sourced by flow/srp_top_eco/eco.tcl
# follow_edits opens a session on the routed database before the edits and routes the nets that
# changed afterwards. repair_routed_timing repairs setup, hold and limits on extracted
# parasitics and routes its own cells, with the margins of the 1.2 ECO stage; it leaves long
# 1.2 nets on their layers (-skip_layers), since only new cells and nets may change.
set_signoff_parts -noise_cures 0

proc eco_open {} {
  follow_edits
}

proc eco_route {} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $::env(RCX_RULES) -exact -for_timing"]
  note "routed the changed nets: $result"
}

proc eco_repair {} {
  with_output_to_variable before {
    report_worst_slack -max
    report_worst_slack -min
  }
  repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES) -exact -for_timing" \
    -setup_margin 5 -hold_margin 6 -skip_layers
  with_output_to_variable after {
    report_worst_slack -max
    report_worst_slack -min
  }
  note "repair on extracted parasitics, before: [string map {\n " "} [string trim $before]]; after: [string map {\n " "} [string trim $after]]"
}
