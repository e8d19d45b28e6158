read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_WORK)/netlist.v

# CELLS
# Masters without signal pins (taps, fillers, decaps) get empty models.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {[$master isBlock]} {
    puts "CELL $name macro"
    continue
  }
  set kind physical
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set kind standard
    }
  }
  puts "CELL $name $kind"
}
