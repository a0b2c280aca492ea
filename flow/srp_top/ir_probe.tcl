# Static drop of the top's grid at the estimated macro powers, for judging a grid before sign-off
# Reads IR_DEF (a placed or later layout, with the LEFs in IR_LEFS) and feeds each rail at points on its M9 straps under
# the bump pads (IR_SOURCES = pads), or at one point a pad (IR_SOURCES = points). The partitions
# and banks draw IR_PART_MW and IR_BANK_MW each, and the cells their own estimate. Writes
# IR_OUT.NET.csv with the voltage of each instance pin.

set partition_mw [expr {[info exists ::env(IR_PART_MW)] ? $::env(IR_PART_MW) : 40.0}]
set bank_mw [expr {[info exists ::env(IR_BANK_MW)] ? $::env(IR_BANK_MW) : 3.5}]
set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "pads"}]
set supply 0.7

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

# The platform's technology has no sheet or via resistance, so the drop would read zero. These
# are the kit's ohms a square and a cut.
set tech [ord::get_db_tech]
foreach {name ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401
                     M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $name] setResistance $ohms
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    srp_part { psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_mw * 1e-3}] }
    fakeram_256x128 { psm::set_inst_power $inst [sta::cmd_scene] [expr {$bank_mw * 1e-3}] }
  }
}

# bump plan: 16 um pads on a 50 um grid, VSS 25 um east of VDD; a source is a 2 um square on an
# M9 strap of the pad's rail, every 4 um along it under the pad, or the one nearest the pad's centre
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set m9 [$tech findLayer M9]
foreach {name volts offset} [list VDD $supply 25.0 VSS 0.0 50.0] {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set port [odb::dbBTerm_create $net probe_$name]
  set pin [odb::dbBPin_create $port]
  set count 0
  for {set x $offset} {$x + 8 <= $die_width} {set x [expr {$x + 50}]} {
    for {set y 25.0} {$y + 8 <= $die_height} {set y [expr {$y + 50}]} {
      set near [lsort -real -command {apply {{a b} {upvar x x; expr {abs($a/1000.0-$x) < abs($b/1000.0-$x) ? -1 : 1}}}} [lsort -unique $straps]]
      foreach center $near {
        set center_um [expr {$center / 1000.0}]
        if {abs($center_um - $x) > 8} {
          break
        }
        if {$sources eq "pads"} {
          set alongs [list [expr {$y - 8}] [expr {$y - 4}] $y [expr {$y + 4}] [expr {$y + 8}]]
        } else {
          set alongs [list $y]
        }
        foreach along $alongs {
          set ydbu [expr {round($along * 1000)}]
          odb::dbBox_create $pin $m9 [expr {$center - 1000}] [expr {$ydbu - 1000}] [expr {$center + 1000}] [expr {$ydbu + 1000}]
          incr count
        }
        if {$sources ne "pads"} {
          break
        }
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "IR probe: $name fed at $count points"
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -voltage_file $::env(IR_OUT).$name.csv
}
