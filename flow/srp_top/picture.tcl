# Layout picture of a srp_top DEF (openroad -exit picture.tcl, with DEF and IMAGE set)

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] .. ..]]
set part_lef [lindex [glob -nocomplain $root/build/srp_part/views/srp_part.lef \
  $root/build/srp_top/views/srp_part.lef] 0]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $part_lef
read_def $::env(DEF)

# Supply straps hide the cells at this scale, so they are left out.
set options {}
foreach option {"Nets/Power" "Nets/Ground"} {
  lappend options -display_option [list $option false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
