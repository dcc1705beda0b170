# Bad floorplan: one bank turned upside down

read_db $::env(GOOD_ODB)

# Turn the first bank SRAM by 180 degrees
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "rotate_bank: [$inst getName] set to R180"
    break
  }
}

write_db $::env(BAD_ODB)
