source [file join [file dirname [info script]] corner_runs.tcl]

set options [read_options port_arrival [dict create \
  -odb build/flow/4_1_cts.odb \
  -spef estimate \
  -sdc constraints/mud_func.sdc \
  -table build/checks-power/port_arrival.csv \
  -work build/checks-power/port_arrival \
  -clk_ports {s_axis_* m_axis_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
  -ring_ports {ring_in_* ring_out_* scan_in[8] scan_out[8]} \
  -mutate none]]
dict with options {}

require_inputs ${-odb} ${-sdc} ${-spef}
file mkdir ${-work} [file dirname ${-table}]

# must-fail input
# with -mutate late, the clock of a flip-flop that captures s_axis_tvalid passes ten more buffers,
# so that register must fall outside the window.
switch ${-mutate} {
  none {
    set ::env(LATE_BUFFERS) 0
  }
  late {
    set ::env(LATE_BUFFERS) 10
  }
  default {
    finish "unknown mutation ${-mutate}"
  }
}

set ::env(ODB) ${-odb}
set ::env(SPEF) ${-spef}
set ::env(SDC) ${-sdc}
set ::env(CLK_PORTS) ${-clk_ports}
set ::env(RING_PORTS) ${-ring_ports}
set corners {slow typical fast}
set problems [run_corners [file join [file dirname [info script]] port_arrival_corner.tcl] ${-work} $corners]

# the window is 5% of the clock period or 30 ps around the mean arrival of all the clock's registers,
# whichever is wider.
set table [open ${-table} w]
puts $table "corner,clock,register,direction,arrival_ps,deviation_ps,bound_ps"
foreach corner $corners {
  if {![read_rows ${-work} $corner rows]} {
    lappend problems "no arrival report at the $corner corner"
    continue
  }
  foreach clock {clk ring_clk} {
    set summary [lsearch -inline -all -index 2 [lsearch -inline -all -index 0 $rows clock] $clock]
    if {[llength $summary] != 1} {
      lappend problems "no $clock summary at the $corner corner"
      continue
    }
    lassign [lindex $summary 0] - - - mean period others
    if {![string is double -strict $mean] || $mean == 0.0} {
      lappend problems "$clock has no propagated mean arrival at the $corner corner"
      continue
    }
    set bound [expr {max(0.05 * $period, 30.0)}]
    set registers [lsearch -inline -all -index 2 [lsearch -inline -all -index 0 $rows register] $clock]
    if {![llength $registers]} {
      lappend problems "no port register of $clock found at the $corner corner"
      continue
    }
    set worst 0.0
    set worst_name ""
    set arrivals {}
    set unknown {}
    foreach row $registers {
      lassign $row - - - name direction arrival
      if {![string is double -strict $arrival]} {
        lappend unknown $name
        continue
      }
      lappend arrivals $arrival
      set deviation [expr {$arrival - $mean}]
      puts $table [join [list $corner $clock $name $direction [format %.1f $arrival] [format %.1f $deviation] \
                           [format %.1f $bound]] ,]
      if {abs($deviation) > abs($worst)} {
        set worst $deviation
        set worst_name $name
      }
    }
    if {[llength $unknown]} {
      lappend problems "[llength $unknown] $clock port registers have no clock arrival at the $corner corner,\
                        [lindex $unknown 0] among them"
    }
    if {![llength $arrivals]} {
      continue
    }
    set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-8s %-9s %4d port registers (%d other cells left out)  mean of all registers %7.1f ps  \
                  of port registers %7.1f ps  spread %7.1f to %7.1f ps  worst deviation %+6.1f ps (bound %.1f ps) at %s" \
            $corner $clock [llength $arrivals] $others $mean $port_mean [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] $worst $bound $worst_name]
    if {abs($worst) > $bound} {
      lappend problems [format "%s at the %s corner: %s arrives %+.1f ps from the mean, beyond %.1f ps" \
                          $clock $corner $worst_name $worst $bound]
    }
  }
}
close $table
puts "port_arrival: table in ${-table}"
finish [join $problems "; "]
