# Netlist and parasitics of one level's database for flat timing, and the macro positions of the top

foreach name {FLAT_ODB FLAT_NETLIST FLAT_SPEF FLAT_PARASITICS FLAT_LIBERTY PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
if {![file readable $::env(FLAT_ODB)]} {
  puts "FAIL input: no database $::env(FLAT_ODB)"
  exit 1
}

# The placement estimate needs the cells' timing views, the partitions' own aside.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# Taps, fill and decap have no signal pins and no timing view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST)

# parasitics
# A final database comes with the flow's own SPEF, written from it. A routed one is extracted,
# and a placed one gets the placement estimate, which goes by the extraction rules once they are
# named.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
switch $::env(FLAT_PARASITICS) {
  own {
    file copy -force $::env(FLAT_OWN_SPEF) $::env(FLAT_SPEF)
  }
  extract {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  estimate {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  default {
    puts "FAIL input: FLAT_PARASITICS is $::env(FLAT_PARASITICS), own, extract or estimate wanted"
    exit 1
  }
}
if {![file exists $::env(FLAT_SPEF)]} {
  puts "FAIL input: no SPEF written to $::env(FLAT_SPEF)"
  exit 1
}

# macro positions
# Bank centers and the middle of each partition's agg_data pins, in um, for the farthest bank
# of each placement.
if {[info exists ::env(FLAT_POSITIONS)]} {
  set channel [open $::env(FLAT_POSITIONS) w]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    if {[regexp {g_bank\[(\d)\]} $name -> bank] && [[$inst getMaster] isBlock]} {
      puts $channel [list bank $bank [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {[regexp {^u_part_(nw|sw|ne|se)$} $name]} {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if {[string match agg_data* [[$iterm getMTerm] getName]]} {
          set pin [$iterm getBBox]
          lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
          lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
      }
      if {![llength $xs]} {
        puts "FAIL input: $name has no agg_data pins"
        exit 1
      }
      puts $channel [list part $name \
        [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
  }
  close $channel
}
