# Views of the final database for the level above: the timing view of one corner (VIEW_CORNER:
# SS, TT or FF), and with SS the abstract
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# routed parasitics; the kit has one set of extraction rules for every corner
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The model would count an outside driver into every arc, so the constraints are read without one.
set ::env(PORT_DRIVERS_OFF) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
