read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

switch $::env(MUTATION) {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        puts "[$inst getName] turned to R180"
        break
      }
    }
  }
  gap {
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        puts "hard blockage destroyed"
      }
    }
  }
  pin {
    set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
    place_pin -pin_name s_axis_tvalid -layer M4 -location [list 0 [expr {$height / 3}]] -force_to_die_boundary
    puts "s_axis_tvalid moved to the west edge"
  }
}

write_db $::env(TARGET_ODB)
