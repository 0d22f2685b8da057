set options [dict create \
  -odb build/flow/final/mud.odb \
  -spef build/flow/final/mud.spef \
  -sdc constraints/mud_func.sdc \
  -table build/checks-power/group_slack.csv \
  -work build/checks-power/group_slack \
  -mutate none]
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "usage: tclsh checks/group_slack.tcl [join [lmap {key value} $options {list $key $value}]]"
    exit 2
  }
  dict set options $key $value
}
dict with options {}

proc finish {message} {
  if {$message eq ""} {
    puts "CHECK group_slack PASS"
    exit 0
  }
  puts "CHECK group_slack FAIL: $message"
  exit 1
}

foreach input [list ${-odb} ${-sdc}] {
  if {![file readable $input]} {
    finish "$input is missing"
  }
}
if {${-spef} ne "estimate" && ![file readable ${-spef}]} {
  finish "${-spef} is missing"
}
file mkdir ${-work} [file dirname ${-table}]

# must-fail inputs
# a copy of the SDC whose advance group names a register that does not exist, or whose core period is cut
# to a third, must fail.
set mutations [dict create \
  group [list {(group_path -name advance -from \[get_cells -hierarchical \{)[^\}]*} {\1u_output.no_such_register*}] \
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

# one openroad session per corner, run side by side
set corners {slow typical fast}
set ::env(ODB) ${-odb}
set ::env(SPEF) ${-spef}
set ::env(SDC) ${-sdc}
set script [file join [file dirname [info script]] group_slack_corner.tcl]
foreach corner $corners {
  set ::env(CORNER) $corner
  set ::env(RESULT) [file join ${-work} $corner.txt]
  file delete $::env(RESULT)
  set log [file join ${-work} $corner.log]
  set runs($corner) [open "|timeout 7200 openroad -no_init -exit -threads 1 $script >& $log" w]
}
set problems {}
foreach corner $corners {
  if {[catch {close $runs($corner)}]} {
    set log [file join ${-work} $corner.log]
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^(\[ERROR .*|Error: .*)$} $text -> line]} {
      set line "see $log"
    }
    lappend problems "openroad failed at the $corner corner: $line"
  }
}

# table
set table [open ${-table} w]
puts $table "corner,group,setup_ps,hold_ps,setup_endpoint,hold_endpoint"
foreach corner $corners {
  set result [file join ${-work} $corner.txt]
  if {![file readable $result]} {
    lappend problems "no slack report at the $corner corner"
    continue
  }
  set file [open $result]
  set rows [split [string trim [read $file]] \n]
  close $file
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
