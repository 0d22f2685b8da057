proc read_options {check defaults} {
  set ::check $check
  set options $defaults
  foreach {key value} $::argv {
    if {![dict exists $options $key]} {
      puts "usage: tclsh checks/$check.tcl [join [lmap {key value} $options {list $key $value}]]"
      exit 2
    }
    dict set options $key $value
  }
  return $options
}

proc finish {message} {
  if {$message eq ""} {
    puts "CHECK $::check PASS"
    exit 0
  }
  puts "CHECK $::check FAIL: $message"
  exit 1
}

proc require_inputs {odb sdc spef} {
  foreach input [list $odb $sdc] {
    if {![file readable $input]} {
      finish "$input is missing"
    }
  }
  if {$spef ne "estimate" && ![file readable $spef]} {
    finish "$spef is missing"
  }
}

# one openroad session per corner, run side by side
proc run_corners {script work corners} {
  foreach corner $corners {
    set ::env(CORNER) $corner
    set ::env(RESULT) [file join $work $corner.txt]
    file delete $::env(RESULT)
    set log [file join $work $corner.log]
    set runs($corner) [open "|timeout 7200 openroad -no_init -exit -threads 1 $script >& $log" w]
  }
  set problems {}
  foreach corner $corners {
    if {[catch {close $runs($corner)}]} {
      set log [file join $work $corner.log]
      set file [open $log]
      set text [read $file]
      close $file
      if {![regexp -line {^(\[ERROR .*|Error: .*)$} $text -> line]} {
        set line "see $log"
      }
      lappend problems "openroad failed at the $corner corner: $line"
    }
  }
  return $problems
}

proc read_rows {work corner rows_name} {
  upvar $rows_name rows
  set result [file join $work $corner.txt]
  if {![file readable $result]} {
    return 0
  }
  set file [open $result]
  set rows [split [string trim [read $file]] \n]
  close $file
  return 1
}
