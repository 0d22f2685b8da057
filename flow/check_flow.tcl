# usage: PLACED_ODB=... openroad -exit -no_init flow/check_flow.tcl
source flow/libraries.tcl
read_db $::env(PLACED_ODB)

# a constraint whose object matches nothing only warns, so the messages are kept and checked
utl::teeStringBegin
read_sdc constraints/mud_flow.sdc
set sdc_messages [utl::teeStringEnd]

set failures 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+.*not found} $line]} {
    puts "FAIL constraint matches nothing: $line"
    incr failures
  }
}

# An endpoint that only a set_max_delay times (the reset synchronisers' first stages) still counts as
# unconstrained in check_setup, so it is held to having a timed path instead.
foreach {kind flags} {
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "register without a clock" {0 0 0 1 0 0 0}
  "combinational loop" {0 0 0 0 0 1 0}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [get_pins -quiet $name]
      if {$kind eq "unconstrained endpoint" && [llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
        continue
      }
      puts "FAIL $kind $name"
      incr failures
    }
  }
}

# macros fixed, inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  if {!$inside || ![$inst isFixed] || [$inst getOrient] ni {R0 MY}} {
    puts "FAIL illegal macro [$inst getName] ([$inst getOrient], [$inst getPlacementStatus], inside the core $inside)"
    incr failures
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$second xMin] && [$second xMax] > [$box xMin] &&
        [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
      puts "FAIL illegal macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}

# supplies: every cell pin on its net, and each grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL unconnected supply: $message"
    incr failures
  }
}

puts [expr {$failures ? "FLOW CHECK FAILED ($failures)" : "FLOW CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
