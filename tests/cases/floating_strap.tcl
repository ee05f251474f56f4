read_db $env(PLACED_ODB)

# Adds a short M5 strap to the power net in the south-west corner of the
# die, outside the core, where no other shape of the grid reaches it.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbSBox_create $wire $layer [expr {round(0.20 * $scale)}] [expr {round(0.20 * $scale)}] \
  [expr {round(0.32 * $scale)}] [expr {round(0.80 * $scale)}] STRIPE
puts "Added a floating M5 strap to VDD"

write_db $env(EDITED_ODB)
