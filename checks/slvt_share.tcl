# usage: [ODB=build/flow/final/mud.odb] [SLVT_LIMIT=32] openroad -exit -no_init checks/slvt_share.tcl
proc fail {reason} {
  puts "CHECK slvt_share FAIL: $reason"
  exit 1
}

set odb build/flow/final/mud.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
if {![file isfile $odb]} {
  fail "no database at $odb"
}
set limit 32
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
if {![string is double -strict $limit]} {
  fail "limit '$limit' is not a number"
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}

# fill, decap, taps, end caps and antenna diodes are physical only and are not counted. Tie cells drive
# logic nets, so they count like any other cell.
set counts {SL 0 R 0 L 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  set name [$master getName]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![regexp {_ASAP7_75t_(SL|R|L)$} $name -> flavour]} {
    lappend unknown "[$inst getName] ($name, $type)"
    continue
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts SL] + [dict get $counts R] + [dict get $counts L]}]
puts "database $odb"
puts "physical-only cells $physical, macros $macros (not counted)"
foreach flavour {SL R L} label {SLVT RVT LVT} {
  set count [dict get $counts $flavour]
  puts [format "%-5s %7d  %6.2f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "total %7d" $total]

if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known threshold flavour, first [lindex $unknown 0]"
}
if {$total == 0} {
  fail "no standard cells in $odb"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% is above %s%%" $share $limit]
}
puts [format "SLVT share %.2f%% of %d cells, limit %s%%" $share $total $limit]
puts "CHECK slvt_share PASS"
