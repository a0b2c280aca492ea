# Hand-off views of one level's final database at one corner (VIEW_CORNER: SS, TT or FF). The SS
# session also extracts the parasitics and writes the abstract, the netlist and the pin list.

set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(VIEW_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set name [$block getName]
set out $::env(VIEW_DIR)

# parasitics
# The extraction rules hold one model for each RC corner of the kit (their DensityRate line), and
# each gets a SPEF. Every corner's views are then timed from the SPEF of model 0, read back, since
# an extraction need not reach the timer by itself.
if {$corner eq "SS"} {
  set rules [open $::env(RCX_RULES)]
  set models 0
  while {[gets $rules line] >= 0} {
    if {[regexp {^DensityRate\s+(\d+)} $line -> models]} {
      break
    }
  }
  close $rules
  if {$models < 1} {
    error "views: no DensityRate line in $::env(RCX_RULES)"
  }
  for {set model 0} {$model < $models} {incr model} {
    define_process_corner -ext_model_index $model rc$model
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/${name}_rc$model.spef
  }
}
read_spef $out/${name}_rc0.spef

# The model would count an outside driver into every arc (about 25 ps on the clock pin), so the
# constraints are read with every set_driving_cell left out. The flow's environment leaves scan_en
# free, as in the views that the top was laid out with, so the views keep its checks.
set ::env(PORT_DRIVERS_OFF) 1
set dropped 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::dropped
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
puts "views: $name at $corner, $dropped set_driving_cell commands left out"

write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib

if {$corner eq "SS"} {
  # abstract and netlist
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog -remove_cells {TAPCELL*} $out/$name.v

  # pin shapes, for the pin orders
  set pins [open $::env(VIEW_PINS) w]
  set die [$block getDieArea]
  puts $pins "pin,direction,use,layer,x_low,y_low,x_high,y_high"
  puts $pins "DIE,,,,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
  puts $pins "UNITS,,,,[$block getDefUnits],,,"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $pins [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
      }
    }
  }
  close $pins
}
