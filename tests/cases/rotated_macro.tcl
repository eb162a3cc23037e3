# Rotated tag SRAM

# Turn the tag SRAM to R0 in a copy of the placed partition, so that its pins
# face the west edge; check_floorplan must reject the copy
read_db $::env(PLACED_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_tag_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
    puts "rotated_macro: [$inst getName] from [$inst getOrient] to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(COPY_DB)
