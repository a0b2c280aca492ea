# One mode's constraints of a level's final database (VIEW_MODE), written out whole for the hand-off

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(VIEW_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set name [[ord::get_db_block] getName]
read_spef $::env(VIEW_DIR)/${name}_rc0.spef

# The layout flow leaves scan_en free in functional mode; the hand-off takes the modes as signed off.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_DIR)/${name}_$::env(VIEW_MODE).sdc
