# Layout picture of the release 1.1 ECO (openroad -exit picture.tcl, with DEF and IMAGE set):
# the channel from the spine to the east edge between the partitions, where the decision logic,
# the weight registers and the ECO's cones lie

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PART_LEF)
read_def $::env(DEF)

set options {}
foreach option {"Nets/Power" "Nets/Ground" "Nets/Signal"} {
  lappend options -display_option [list $option false]
}
save_image -resolution 0.15 -area {100 130 340 220} {*}$options $::env(IMAGE)
