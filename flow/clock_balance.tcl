# Clock skew after the tree: the stream port registers, the useful-skew pass that the clock tree stage
# runs ahead of repair, and the balancing that tree trials (flow/cts_trial.tcl) can run instead.
#
# Balancing (trials only; not taken, since it made the direction group worse in cts-12t):
# The tree builder balances the clock to the clock-gate inputs and the free registers' clock pins as if
# they were alike. Behind a gate its registers take the gate's delay as well (20 to 60 ps at SS, by size
# and load), and the builder's third-level branches differ by up to 31 ps at their first buffer (skew-3).
# So the registers of one engine stage take their clock over about 80 ps at SS, and on the worst setup
# paths that spread, not the logic, decides the miss.
#
# Each sink group is a clock gate with its registers or a free register. A group whose registers take
# their clock earlier than the target (a high percentile of every register's arrival) gets a buffer
# ahead of its clock pin; groups on one net that are near each other share it. After each round the
# timing is estimated again and the next round adds a buffer where the group is still early by more than
# about half a buffer's delay. Groups later than the target are left as they are.
#
# Arrivals are the late rise arrivals at the loaded corners' slow end, with placement parasitics.

namespace eval clock_balance {
  variable buffer_cell BUFx2_ASAP7_75t_L
  # a group is padded when it is early by more than this share of the measured buffer delay
  variable threshold [expr {[info exists ::env(CLOCK_BALANCE_THRESHOLD)] ? $::env(CLOCK_BALANCE_THRESHOLD) : 0.7}]
  variable group_limit [expr {[info exists ::env(CLOCK_BALANCE_GROUP)] ? $::env(CLOCK_BALANCE_GROUP) : 3}]
  variable span_limit_um [expr {[info exists ::env(CLOCK_BALANCE_SPAN)] ? $::env(CLOCK_BALANCE_SPAN) : 6.0}]
}

proc clock_balance::arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    error "clock balance: no late clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc clock_balance::location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Sink groups of the clock net tree below net_name: a dict from the sink's clock pin name to
# {pin kind registers}, where kind is gate or free and registers lists the register clock pins whose
# arrival the group is judged by. Macros are left out.
proc clock_balance::groups {net_name} {
  set groups [dict create]
  set pending [list [get_nets $net_name]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref] || [string match INV* $ref]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend pending $next
          }
        }
      } elseif {[string match ICG* $ref]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
        set registers {}
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          set gated [get_nets -quiet -of_objects $output]
          if {![llength $gated]} {
            continue
          }
          foreach load [get_pins -quiet -of_objects $gated -filter "direction==input"] {
            if {[get_property $load is_register_clock]} {
              lappend registers $load
            }
          }
        }
        if {[llength $registers]} {
          dict set groups [get_full_name $pin] [list $pin gate $registers]
        }
      } elseif {[get_property $pin is_register_clock] && ![string match fakeram* $ref]} {
        dict set groups [get_full_name $pin] [list $pin free [list $pin]]
      }
    }
  }
  return $groups
}

proc clock_balance::group_arrival {registers} {
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# splits pins along the wider side of their box until each part is small in count and span
proc clock_balance::split {pins} {
  variable group_limit
  variable span_limit_um
  set dbu [[ord::get_db_block] getDefUnits]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $group_limit && ($width + $height) <= $span_limit_um * $dbu} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [location $pin] $axis] $pin]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split [lrange $sorted 0 [expr {$half - 1}]]] [split [lrange $sorted $half end]]]
}

# Pads the groups below net_name toward the percentile's arrival. offsets is a dict from a sink's clock
# pin name to a time by which its own target lies before the common one. Returns the number of buffers.
proc clock_balance::run {net_name percentile max_rounds {offsets {}} {buffer_delay 18.0}} {
  variable buffer_cell
  variable threshold
  set block [ord::get_db_block]
  set groups [groups $net_name]
  set times {}
  dict for {name group} $groups {
    foreach pin [lindex $group 2] {
      lappend times [arrival $pin]
    }
  }
  if {![llength $times]} {
    error "clock balance: no register below $net_name"
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int(floor($percentile / 100.0 * ([llength $times] - 1)))}]]
  puts [format "clock balance: %d groups, %d registers, arrival %.1f to %.1f ps, target %.1f ps (%g%%)" \
          [dict size $groups] [llength $times] [lindex $times 0] [lindex $times end] $target $percentile]
  set total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # early groups by the net that drives their clock pin
    set by_net [dict create]
    set early 0
    dict for {name group} $groups {
      lassign $group pin kind registers
      set goal [expr {$target - ([dict exists $offsets $name] ? [dict get $offsets $name] : 0.0)}]
      set deficit [expr {$goal - [group_arrival $registers]}]
      if {$deficit > $threshold * $buffer_delay} {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        incr early
      }
    }
    if {!$early} {
      break
    }
    set inserted {}
    dict for {net pins} $by_net {
      foreach part [split $pins] {
        set sum_x 0
        set sum_y 0
        foreach pin $part {
          lassign [location $pin] x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $part]
        set name clkbal_${round}_[llength $inserted]
        insert_buffer -buffer_cell $buffer_cell -load_pins $part -buffer_name $name -net_name ${name}_net
        # the tool appends a number to the names, so the buffer is found as the new driver of the pins
        set driver [[[sta::sta_to_db_pin [lindex $part 0]] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
          error "clock balance: no $buffer_cell drives [get_full_name [lindex $part 0]] after insertion"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        lappend inserted $name
      }
    }
    estimate_parasitics -placement
    # the measured delay of this round's buffers sets the next round's threshold
    set delays {}
    foreach name $inserted {
      set cell [get_cells $name]
      set in [get_pins -of_objects $cell -filter "direction==input"]
      set out [get_pins -of_objects $cell -filter "direction==output"]
      lappend delays [expr {[arrival $out] - [arrival $in]}]
    }
    set buffer_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    incr total [llength $inserted]
    puts [format "clock balance: round %d, %d early groups, %d buffers, mean buffer delay %.1f ps" \
            $round $early [llength $inserted] $buffer_delay]
  }
  set times {}
  dict for {name group} $groups {
    foreach pin [lindex $group 2] {
      lappend times [arrival $pin]
    }
  }
  set times [lsort -real $times]
  puts [format "clock balance: %d buffers; register arrival now %.1f to %.1f ps" $total \
          [lindex $times 0] [lindex $times end]]
  return $total
}

# Useful skew: a group whose registers (or, for a clock gate, its enable) miss setup as capture, while
# every path that the group launches keeps more than a buffer's delay and a margin of setup slack, takes
# one buffer ahead of its clock pin each round. Hold is left to the repair that follows.
proc clock_balance::pin_slack {pins which} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $which]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_balance::useful {net_name max_rounds margin {exclude {}} {buffer_delay 22.0}} {
  variable buffer_cell
  set groups [groups $net_name]
  # the port registers keep their clock, which the port budgets follow
  foreach name $exclude {
    dict unset groups $name
  }
  # data inputs and outputs of each group's cells
  set sides [dict create]
  dict for {name group} $groups {
    lassign $group pin kind registers
    set inputs {}
    set outputs {}
    foreach register $registers {
      set cell [get_cells -of_objects $register]
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        if {![get_property $input is_register_clock]} {
          lappend inputs $input
        }
      }
      lappend outputs {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
    if {$kind eq "gate"} {
      # the gate's enable is captured at its own clock pin
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
        if {[get_property $input lib_pin_name] eq "ENA"} {
          lappend inputs $input
        }
      }
    }
    dict set sides $name [list $inputs $outputs]
  }
  set total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set chosen {}
    dict for {name group} $groups {
      lassign [dict get $sides $name] inputs outputs
      set capture [pin_slack $inputs slack_max]
      if {$capture >= 0} {
        continue
      }
      set launch [pin_slack $outputs slack_max]
      if {$launch > $buffer_delay + $margin} {
        lappend chosen [lindex $group 0]
      }
    }
    if {![llength $chosen]} {
      break
    }
    set delays {}
    foreach pin $chosen {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name clkskew_$round \
        -net_name clkskew_${round}_net
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
        error "clock skew: no $buffer_cell drives [get_full_name $pin] after insertion"
      }
      set inst [$driver getInst]
      lassign [location $pin] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend delays [$inst getName]
    }
    estimate_parasitics -placement
    set sum 0.0
    foreach name $delays {
      set cell [get_cells $name]
      set sum [expr {$sum + [arrival [get_pins -of_objects $cell -filter "direction==output"]] \
                       - [arrival [get_pins -of_objects $cell -filter "direction==input"]]}]
    }
    set buffer_delay [expr {$sum / [llength $delays]}]
    incr total [llength $chosen]
    puts [format "clock skew: round %d, %d groups delayed, mean buffer delay %.1f ps" \
            $round [llength $chosen] $buffer_delay]
  }
  return $total
}

# The port budgets follow the mean clock arrival of all registers, and the port registers must take their
# clock within 5% of the period of it. Useful skew raises the mean, so a port register that now lies more
# than limit ps before it takes a buffer ahead of its clock pin, for at most the given rounds.
proc clock_balance::align_ports {net_name pins limit rounds} {
  variable buffer_cell
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set times {}
    dict for {name group} [groups $net_name] {
      foreach register [lindex $group 2] {
        lappend times [arrival $register]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early {}
    foreach pin $pins {
      if {[arrival $pin] < $mean - $limit} {
        lappend early $pin
      }
    }
    puts [format "port alignment: round %d, mean arrival %.1f ps, %d port registers more than %.1f ps before it" \
            $round $mean [llength $early] $limit]
    if {![llength $early]} {
      break
    }
    foreach pin $early {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name port_clock_c \
        -net_name port_clock_c_net
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
        error "port alignment: no $buffer_cell drives [get_full_name $pin] after insertion"
      }
      lassign [location $pin] x y
      [$driver getInst] setLocation $x $y
      [$driver getInst] setPlacementStatus PLACED
      incr total
    }
    estimate_parasitics -placement
  }
  return $total
}

# Clock pins of the registers on the paths of the core clock's ports: the stream ports and the core scan
# ports, whose chain ends drive scan_out in the functional mode too (signoff-7 counted 251 such registers
# where the stream ports alone gave 245, and useful skew had delayed three of the six left out).
# Registers behind a clock gate are in the list. Path ends are read before the next search, which frees
# them. The list is kept for the session.
proc clock_balance::port_clock_pins {} {
  variable port_clock_pins
  if {[info exists port_clock_pins]} {
    return $port_clock_pins
  }
  set scan_inputs [get_ports [lmap i {0 1 2 3 4 5 6 7} {format scan_in\[%d\] $i}]]
  set scan_outputs [get_ports [lmap i {0 1 2 3 4 5 6 7} {format scan_out\[%d\] $i}]]
  set inputs [concat [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}] $scan_inputs]
  set outputs [concat [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* s_axis_tready}] $scan_outputs]
  if {[llength $scan_inputs] != 8 || [llength $scan_outputs] != 8} {
    error "port registers: [llength $scan_inputs] core scan inputs and [llength $scan_outputs] outputs, not 8 each"
  }
  set points {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend points [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    lappend points [get_property $end startpoint]
  }
  set names [dict create]
  set port_clock_pins {}
  foreach point $points {
    if {[get_property $point is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $point] -filter "is_register_clock==1"] {
      set name [get_full_name $clock_pin]
      if {![dict exists $names $name]} {
        dict set names $name 1
        lappend port_clock_pins $clock_pin
      }
    }
  }
  return $port_clock_pins
}

proc clock_balance::gated {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# The free port registers' clock pins as a dict from the driving clock net's name to a dict of the pins.
proc clock_balance::port_registers {} {
  set port_pins [dict create]
  foreach clock_pin [port_clock_pins] {
    if {![gated $clock_pin]} {
      dict set port_pins [[[sta::sta_to_db_pin $clock_pin] getNet] getName] $clock_pin 1
    }
  }
  return $port_pins
}

# Names of the sink groups (see groups) that hold port registers: a free register's own clock pin, or the
# clock pin of the gate ahead of a gated one. Read when used, since buffers may have gone in since.
proc clock_balance::port_groups {} {
  set keys [dict create]
  foreach clock_pin [port_clock_pins] {
    if {[gated $clock_pin]} {
      set gate [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
      set key [get_full_name [get_pins -of_objects [get_cells [[$gate getInst] getName]] -filter "lib_pin_name==CLK"]]
    } else {
      set key [get_full_name $clock_pin]
    }
    dict set keys $key 1
  }
  return [dict keys $keys]
}
