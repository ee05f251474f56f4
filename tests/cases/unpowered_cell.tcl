read_db $env(PLACED_ODB)

# Disconnects the power pin of the first scan flop.
set flop ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop"
}

foreach iterm [$flop getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    puts "Disconnected [$flop getName]/[[$iterm getMTerm] getName]"
  }
}

write_db $env(EDITED_ODB)
