source flow/libraries.tcl
read_db build/flow/5_4_eco_named.odb
set ::clock_tree_built 1
read_sdc constraints/mud_flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports build/flow/reports

# With two corners defined, extract_parasitics leaves the timing without wire parasitics (net54288 read
# 0 fF of wire and setup +70.0 ps, against 46.8 fF and -375.7 ps from the SPEF), so the extraction of
# eco_extract.tcl is read for each corner.
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/5_4_eco_extracted.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup $hold]

# Buffers went in before the reroute (eco_buffer.tcl). What is left is repaired by threshold flavour alone,
# by swapping masters in the database: the L, R and SL variants of an ASAP7 cell share one layout and its
# pins, so every routed wire stays valid.
proc flavour_step {master direction} {
  set order {R L SL}
  if {![regexp {^(.*)_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc swap_flavour {inst direction} {
  set name [flavour_step [[$inst getMaster] getName] $direction]
  if {$name eq ""} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $name]
  return 1
}

proc output_pin {inst} {
  return [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
}

# cells that drive data nets, read from the failing paths before the next timing query frees them; for
# setup paths the capturing register too, whose setup time is shorter a step faster
proc path_cells {delay count} {
  set paths {}
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count $count -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
    set endpoint [get_property $end endpoint]
    if {$delay eq "max" && ![get_property $endpoint is_port]} {
      set outputs [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction==output"]
      if {[llength $outputs]} {
        lappend names [get_full_name [lindex $outputs 0]]
      }
    }
    lappend paths $names
  }
  set result {}
  foreach names $paths {
    set cells {}
    foreach name $names {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend cells [$iterm getInst]
      }
    }
    lappend result $cells
  }
  return $result
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

set before [dict create]
proc cell_base {inst} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] "" base
  return $base
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_base $inst]
}

# setup: every cell on the failing paths a step faster where hold has room, while SLVT stays well under
# its 32% bar
set setup_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  # hold slacks are read before any swap, since each query after a swap retimes the design
  set candidates [dict create]
  foreach cells [path_cells max 3000] {
    foreach inst $cells {
      if {![dict exists $candidates [$inst getName]]} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set faster {}
  dict for {name inst} $candidates {
    if {[get_property [output_pin $inst] slack_min] > 10.0} {
      lappend faster $inst
    }
  }
  set swapped 0
  foreach inst $faster {
    incr swapped [swap_flavour $inst faster]
  }
  incr setup_swaps $swapped
  set share [slvt_share]
  puts [format "eco: setup round %d, %d cells faster, setup %.1f ps, tns %.2f ns, hold %.1f ps, SLVT %.1f%%" \
    $round $swapped [sta::worst_slack -max] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [sta::worst_slack -min] $share]
  if {$swapped == 0 || [sta::worst_slack -max] >= 0 || $share > 28.0} {
    break
  }
}

# hold: one cell of each failing path a step slower, the one whose output has the most setup slack above
# 20 ps. Every slack is read before the round's first swap: in eco-8, queries between single swaps read
# setup at -1,738 ps where a fresh session read -41.9 ps.
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set chosen [dict create]
  foreach cells [path_cells min 3000] {
    set best NULL
    set best_slack 20.0
    foreach inst $cells {
      if {[flavour_step [[$inst getMaster] getName] slower] eq ""} {
        continue
      }
      set slack [get_property [output_pin $inst] slack_max]
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne "NULL"} {
      dict set chosen [$best getName] $best
    }
  }
  set swapped 0
  dict for {name inst} $chosen {
    incr swapped [swap_flavour $inst slower]
  }
  incr hold_swaps $swapped
  puts [format "eco: hold round %d, %d cells slower, hold %.1f ps, setup %.1f ps" \
    $round $swapped [sta::worst_slack -min] [sta::worst_slack -max]]
  if {$swapped == 0 || [sta::worst_slack -min] >= 0} {
    break
  }
}

# slew: the driver of each net within 5% of the limit (320 ps at SS) a step faster, where hold has 10 ps of
# room. final-11 kept 4 pins over the limit by up to 7.7 ps at sign-off. The tighter limit stays in this
# session only.
set_max_transition 304 [current_design]
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set drivers [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {[[$iterm getNet] getSigType] eq "SIGNAL" && [get_property $driver slack_min] > 10.0} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set slew_swaps 0
dict for {name inst} $drivers {
  incr slew_swaps [swap_flavour $inst faster]
}
set_max_transition 320 [current_design]
puts "eco: $setup_swaps cells faster for setup, $hold_swaps slower for hold, $slew_swaps drivers faster for slew"

# the routed wires hold only if every change was a flavour swap
set other 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [cell_base $inst]} {
    incr other
  }
}
if {$other > 0 || [dict size $before] != [llength [$block getInsts]]} {
  error "eco: $other cells changed other than by flavour"
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $reports/5_4_eco_slew.rpt

# A detailed routing session follows in eco_route.tcl, which routes any net left without wires.
write_db build/flow/5_4_eco_repaired.odb
