# Load-back of a hand-off abstract with one corner's timing view (CHECK_CORNER): both must load,
# and their pins must agree

set name $::env(CHECK_NAME)
set dir $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set failures {}

read_lef $::env(TECH_LEF)
read_lef $dir/$name.lef
read_liberty $dir/${name}_$corner.lib

# abstract: size, supply pins and obstructions
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "check: $name.lef holds no macro $name"
}
if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
  lappend failures "$name.lef: no size"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    lappend failures "$name.lef: pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict lappend supplies [$mterm getSigType] [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach use {POWER GROUND} {
  if {![dict exists $supplies $use]} {
    lappend failures "$name.lef: no $use pin"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
if {![dict size $blocked]} {
  lappend failures "$name.lef: no obstructions"
}

# timing view: the cell with its arcs
set cell [get_lib_cells -quiet ${name}_$corner/$name]
if {![llength $cell]} {
  error "check: ${name}_$corner.lib holds no cell $name in a library ${name}_$corner"
}
set arcs [llength [$cell timing_arc_sets]]
if {!$arcs} {
  lappend failures "${name}_$corner.lib: no timing arcs"
}

# The cell must link as an instance. The instance takes its pins from the abstract, so the view's
# own pins are read from the library, bit by bit, since some timers also list each bus whole.
set wrapper $::env(CHECK_WORK)/wrapper_$corner.v
set out [open $wrapper w]
puts $out "module handoff_wrapper ();\n  $name u_block ();\nendmodule"
close $out
read_verilog $wrapper
link_design handoff_wrapper
set lib_pins {}
foreach pin [get_lib_pins ${name}_$corner/$name/*] {
  if {[$pin is_bus]} {
    continue
  }
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
dict for {pin direction} $lef_pins {
  if {![dict exists $lib_pins $pin]} {
    lappend failures "pin $pin is in $name.lef, not in ${name}_$corner.lib"
  } elseif {[dict get $lib_pins $pin] ne $direction} {
    lappend failures "pin $pin is $direction in $name.lef, [dict get $lib_pins $pin] in ${name}_$corner.lib"
  }
}
dict for {pin direction} $lib_pins {
  if {![dict exists $lef_pins $pin]} {
    lappend failures "pin $pin is in ${name}_$corner.lib, not in $name.lef"
  }
}

puts "check $name $corner: [dict size $lef_pins] signal pins and supplies\
  [concat {*}[dict values $supplies]] in the abstract, [dict size $lib_pins] pins and $arcs arc sets in\
  the timing view, obstructions on [dict keys $blocked]"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
