source [file join [file dirname [info script]] corner_runs.tcl]

set options [read_options group_slack [dict create \
  -odb build/flow/final/mud.odb \
  -spef build/flow/final/mud.spef \
  -sdc constraints/mud_func.sdc \
  -table build/checks-power/group_slack.csv \
  -work build/checks-power/group_slack \
  -mutate none]]
dict with options {}

require_inputs ${-odb} ${-sdc} ${-spef}
file mkdir ${-work} [file dirname ${-table}]

# must-fail inputs
# a copy of the SDC without the advance group, or whose core period is cut to a third, must fail
set mutations [dict create \
  group [list {group_path -name advance [^\n]*\n} {}] \
  period [list {create_clock -name clk -period [0-9.]+} {create_clock -name clk -period 301.4}]]
if {${-mutate} ne "none"} {
  if {![dict exists $mutations ${-mutate}]} {
    finish "unknown mutation ${-mutate}"
  }
  lassign [dict get $mutations ${-mutate}] pattern replacement
  set file [open ${-sdc}]
  set text [read $file]
  close $file
  if {[regsub $pattern $text $replacement text] != 1} {
    finish "mutation ${-mutate} did not apply to ${-sdc}"
  }
  set -sdc [file join ${-work} mud_func_${-mutate}.sdc]
  set file [open ${-sdc} w]
  puts -nonewline $file $text
  close $file
  puts "group_slack: mutated constraints in ${-sdc}"
}

set ::env(ODB) ${-odb}
set ::env(SPEF) ${-spef}
set ::env(SDC) ${-sdc}
set corners {slow typical fast}
set problems [run_corners [file join [file dirname [info script]] group_slack_corner.tcl] ${-work} $corners]

# table
set table [open ${-table} w]
puts $table "corner,group,setup_ps,hold_ps,setup_endpoint,hold_endpoint"
foreach corner $corners {
  if {![read_rows ${-work} $corner rows]} {
    lappend problems "no slack report at the $corner corner"
    continue
  }
  foreach group {advance direction all} {
    set row [lsearch -inline -index 1 $rows $group]
    if {$row eq ""} {
      lappend problems "no $group line at the $corner corner"
      continue
    }
    if {[lindex $row 2] eq "missing"} {
      lappend problems "group $group is not defined at the $corner corner"
      continue
    }
    lassign $row - - setup hold setup_end hold_end
    puts $table [join [list $corner $group $setup $hold $setup_end $hold_end] ,]
    puts [format "%-8s %-10s setup %9s ps  hold %9s ps" $corner $group $setup $hold]
    if {$group eq "all"} {
      continue
    }
    foreach side {setup hold} {
      set slack [set $side]
      if {$slack eq "none"} {
        lappend problems "group $group has no $side path at the $corner corner"
      } elseif {![string is double -strict $slack]} {
        lappend problems "unreadable $side slack '$slack' of group $group at the $corner corner"
      } elseif {$slack < 0} {
        lappend problems "group $group $side slack $slack ps at the $corner corner"
      }
    }
  }
}
close $table
puts "group_slack: table in ${-table}"
finish [join $problems "; "]
