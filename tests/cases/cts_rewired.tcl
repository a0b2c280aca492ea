# Planted fault for the equivalence of the database after the tree: the input of the first
# inverter pair behind a flop that also feeds logic moves to another flop, as a chain's end that
# moved along a shared inverter pair once did.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
  if {$moved ne "" || ![string match INV* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach other [$block getInsts] {
    if {$other ne [$driver getInst] && [string match SDFH* [[$other getMaster] getName]]
        && [[$other findITerm QN] getNet] ne "NULL" && ![string match spare_* [$other getName]]} {
      $input disconnect
      $input connect [[$other findITerm QN] getNet]
      set moved "[$inst getName] from [[$driver getInst] getName] to [$other getName]"
      break
    }
  }
}
if {$moved eq ""} {
  error "cts_rewired: no inverter behind a flop found"
}
puts "cts_rewired: moved $moved"
write_db $::env(CASE_OUT)
