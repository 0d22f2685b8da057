source [file join [file dirname [info script]] group_slack_load.tcl]

proc worst {arguments} {
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {none none}
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}

set result [open $::env(RESULT) w]
foreach group {advance direction} {
  if {![sta::is_path_group_name $group]} {
    puts $result "$::env(CORNER) $group missing"
    continue
  }
  lassign [worst [list -path_group $group -path_delay max]] setup setup_end
  lassign [worst [list -path_group $group -path_delay min]] hold hold_end
  puts $result [list $::env(CORNER) $group $setup $hold $setup_end $hold_end]
}
lassign [worst {-path_delay max}] setup setup_end
lassign [worst {-path_delay min}] hold hold_end
puts $result [list $::env(CORNER) all $setup $hold $setup_end $hold_end]
close $result
