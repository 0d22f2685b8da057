source flow/libraries.tcl
read_db build/flow/3_3_resized.odb
read_sdc constraints/mud_flow.sdc
source $platform/setRC.tcl

# Tapcell fills whole rows, so it also put taps in the blocked gap between the two macros of each input bank,
# where the placer's row check rejects them. They are removed; the taps of the neighbouring rows, which lie
# outside the gap, serve the wells there.
set block [ord::get_db_block]
set gaps {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend gaps [$blockage getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gaps {
    if {[$box xMin] < [$gap xMax] && [$box xMax] > [$gap xMin] && [$box yMin] < [$gap yMax] && [$box yMax] > [$gap yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "taps removed from blocked gaps: $removed"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db build/flow/3_4_place_dp.odb

# reports
set reports build/flow/reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach group {advance direction} {
  report_checks -path_group $group -path_delay max -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format full -digits 1 > $reports/3_4_setup_paths.txt
report_checks -path_group advance -path_delay max -format full -digits 1 > $reports/3_4_advance_path.txt
report_checks -path_group direction -path_delay max -format full -digits 1 > $reports/3_4_direction_path.txt
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
