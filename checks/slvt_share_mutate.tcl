# usage: SOURCE_ODB=... TARGET_ODB=... [SLVT_TARGET=33] openroad -exit -no_init checks/slvt_share_mutate.tcl
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set target [expr {[info exists ::env(SLVT_TARGET)] ? $::env(SLVT_TARGET) : 33}]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> flavour]} {
    lappend cells $inst
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}

# RVT and LVT cells go to their SLVT twin until the share passes the target
set needed [expr {int(ceil($target / 100.0 * [llength $cells])) - $slvt}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $needed} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT, [expr {$slvt + $swapped}] of [llength $cells] now SLVT"
write_db $::env(TARGET_ODB)
