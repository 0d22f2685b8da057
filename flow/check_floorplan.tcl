# usage: FLOORPLAN_ODB=... PLACED_ODB=... openroad -exit -no_init flow/check_floorplan.tcl
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(PLACED_ODB)

# starting utilization, from the floorplan before scan and repair
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set start [[$floorplan getChip] getBlock]
set core [$start getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization >= 53.5 && $utilization <= 54.5}] [format "%.2f%% of %.1f um2 (target 54%%)" $utilization $core_area]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {$aspect >= 4.95 && $aspect <= 5.05}] [format "die %.3f x %.3f um, %.4f" $die_width $die_height $aspect]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set whole 1
foreach margin $margins {
  if {$margin % $row_height != 0} {
    set whole 0
  }
}
result margins $whole "core inset by [lmap margin $margins {microns $margin}] um, row height [microns $row_height] um"

# macros
set grid [$tech getManufacturingGrid]
set core_x [microns [$core xMin]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set x0 [expr {[microns [$box xMin]] - $core_x}]
  set x1 [expr {[microns [$box xMax]] - $core_x}]
  result "orientation $name" [expr {$orient in {R0 MY}}] $orient
  lassign [$inst getLocation] x y
  result "grid $name" [expr {$x % $grid == 0 && $y % $grid == 0}] "origin ([microns $x], [microns $y]) um"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result "inside $name" [expr {$inside && [$inst isFixed]}] "[$inst getPlacementStatus], inside the core $inside"
  if {$master eq "fakeram7_64x256"} {
    set edge [expr {[$box yMin] - [$core yMin] < [$row_height] || [$core yMax] - [$box yMax] < [$row_height]}]
    set core_width [microns [$core dx]]
    set west_end [expr {$orient eq "MY" && abs($x0 - 10.0) <= 0.1}]
    set east_end [expr {$orient eq "R0" && abs($core_width - $x1 - 10.0) <= 0.1}]
    result "place $name" [expr {$edge && ($west_end || $east_end)}] \
      [format "%s, x %.2f to %.2f um, %s" [expr {$west_end ? "west end" : $east_end ? "east end" : "neither end"}] $x0 $x1 $orient]
    lappend stacks([format %.3f $x0]) $inst
  } else {
    set edge [expr {[$core yMax] - [$box yMax] < [$row_height]}]
    result "place $name" [expr {$edge && $x0 >= 210.0 - 0.1 && $x1 <= 270.0 + 0.1}] [format "north edge, x %.2f to %.2f um" $x0 $x1]
  }

  # keep-out: a halo, no row under it, and a soft blockage in front of the pins
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result "keep-out $name" 0 "no halo"
    continue
  }
  set keep [microns [$halo xMin]]
  set clear 1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - [$halo xMin] && [$row_box xMin] < [$box xMax] + [$halo xMax] &&
        [$row_box yMax] > [$box yMin] - [$halo yMin] && [$row_box yMin] < [$box yMax] + [$halo yMax]} {
      set clear 0
    }
  }
  set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  set buffer_room 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] &&
        abs(([$area xMin] + [$area xMax]) / 2 - $pin_x) < 5 * [$halo xMin] + [$area getDX]} {
      set buffer_room 1
    }
  }
  result "keep-out $name" [expr {$keep >= 1.0 && $clear && $buffer_room}] \
    [format "halo %.2f um, rows clear %d, buffer room at the pins %d" $keep $clear $buffer_room]
}
# each bank's pair stacked, with no rows open in the gap between them
foreach {x pair} [array get stacks] {
  if {[llength $pair] != 2} {
    result "stack at $x" 0 "[llength $pair] input-bank macros at x = $x um"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] south north
  set gap_y0 [[$south getBBox] yMax]
  set gap_y1 [[$north getBBox] yMin]
  set x0 [[$south getBBox] xMin]
  set x1 [[$south getBBox] xMax]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= $gap_y0 && [$area yMax] >= $gap_y1} {
      set blocked 1
    }
  }
  result "stack at $x" [expr {$blocked && [$south getOrient] eq [$north getOrient]}] \
    [format "%s under %s, gap %.2f um, blocked %d" [$south getName] [$north getName] [microns [expr {$gap_y1 - $gap_y0}]] $blocked]
}

foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      result "overlap [$first getName]" 0 "overlaps [$second getName]"
    }
  }
}

# ports
proc edge_of {name} {
  switch -glob $name {
    s_axis_* { return north }
    m_axis_* { return south }
    ring_out_* { return east }
    default { return west }
  }
}
set max_layer [[$tech findLayer M7] getRoutingLevel]
set misplaced {}
set stream_in_east 0
set stream_out {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set level [[$box getTechLayer] getRoutingLevel]
  switch [edge_of $name] {
    north { set on [expr {[$box yMax] == [$die yMax]}] }
    south { set on [expr {[$box yMin] == [$die yMin]}] }
    west { set on [expr {[$box xMin] == [$die xMin]}] }
    east { set on [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$on || $level > $max_layer} {
    lappend misplaced "$name on [[$box getTechLayer] getName] at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  if {[string match s_axis_* $name]} {
    set stream_in_east [expr {max($stream_in_east, [microns [$box xMax]] - $core_x)}]
  }
  if {[string match m_axis_* $name]} {
    lappend stream_out [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  }
}
result "port edges" [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "every signal port on its edge, M7 or below"}]
result "input stream" [expr {abs($stream_in_east - 200.0) <= 5.0}] [format "east end at x = %.2f um of the core" $stream_in_east]
set middle [expr {([tcl::mathfunc::min {*}$stream_out] + [tcl::mathfunc::max {*}$stream_out]) / 2}]
result "llr stream" [expr {abs($middle - $die_width / 2) <= 5.0}] [format "centred at %.2f um, die middle %.2f um" $middle [expr {$die_width / 2}]]

# routing layers: signals up to M7, supply pins on M9
set top [$block getMaxRoutingLayer]
result "routing layers" [expr {$top == $max_layer}] "signal routing up to level $top"
set supply_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
result "supply pins" [expr {[lsort -unique $supply_layers] eq "M9"}] "on [lsort -unique $supply_layers]"

# scan: nine chains from scan_in[k] to scan_out[k], each in one clock domain
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# loads of a net, seen through the buffers that placement and repair insert
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
    lappend plain [$inst getName]
  }
}
result "scan flops" [expr {[llength $plain] == 0}] "$flops scan flops, [llength $plain] without scan"

set visited 0
set lengths {}
for {set k 0} {$k < 9} {incr k} {
  set domain [expr {$k < 8 ? "clk" : "ring_clk"}]
  set net [port_net "scan_in\[$k\]"]
  set chain {}
  set problem ""
  while {$problem eq ""} {
    set next {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after [llength $chain] flops"
      break
    }
    set inst [lindex $next 0]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock [clock_source $inst]
      if {$clock ne $domain} {
        set problem "[$inst getName] is clocked from '$clock'"
      }
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $chain] > $flops} {
        set problem "loops"
      }
      continue
    }
    set enable [source_port [[$inst findITerm B] getNet]]
    set out [[$inst findITerm Y] getNet]
    foreach load [$out getITerms] {
      set buffer [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        set out [[$buffer findITerm Y] getNet]
      }
    }
    set port [lindex [lmap term [$out getBTerms] {$term getName}] 0]
    if {$enable ne "scan_en" || $port ne "scan_out\[$k\]"} {
      set problem "ends at [$inst getName], which drives '$port' and is gated by '$enable'"
    } elseif {[string match *stage1_q* [[lindex $chain end] getName]]} {
      set problem "ends on the synchroniser stage [[lindex $chain end] getName]"
    }
    break
  }
  incr visited [llength $chain]
  lappend lengths [llength $chain]
  result "chain $k" [expr {$problem eq ""}] "$domain, [llength $chain] flops[expr {$problem eq "" ? "" : ", $problem"}]"
}
set core_lengths [lrange $lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result "chain balance" [expr {$spread <= 2}] "core chains of $core_lengths"
result "chain coverage" [expr {$visited == $flops}] "$visited of $flops scan flops on a chain"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]"
exit [expr {$failures ? 1 : 0}]
