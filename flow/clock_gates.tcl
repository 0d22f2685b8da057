source flow/libraries.tcl
read_db build/flow/3_4_place_dp.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock gates are split by location before the tree is built. The tree is built on the root nets only, so
# each gate drives its registers directly, and a gate with registers spread along an engine needs long-wire
# buffers on its output. Each copy drives one compact group from its centre.
set group_limit 24
# half-perimeter of a group's box, in database units
set span_limit [expr {30 * $dbu}]

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# halves a list of sink pins along the wider side of their bounding box until each group is small enough,
# both in count and in span
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [location $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  incr gates
  set groups [split_sinks $sinks $group_limit $span_limit]
  if {[llength $groups] == 1} {
    continue
  }

  set name [$inst getName]
  set master [$inst getMaster]
  set clock [[$inst findITerm CLK] getNet]
  set enable [[$inst findITerm ENA] getNet]
  set test [[$inst findITerm SE] getNet]

  # the first group stays on the gate itself, which moves to its centre
  $inst setLocation {*}[centre [lindex $groups 0]]
  $inst setPlacementStatus PLACED
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "${name}_split$index"]
    [$copy findITerm CLK] connect $clock
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test
    set branch [odb::dbNet_create $block "[$net getName]_split$index"]
    [$copy findITerm GCLK] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gates: $gates, $copies copies added"

# Each gate drives its registers directly, with no buffer below it (see the clock-tree stage), so every gate
# gets the drive for its load.
set sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  set strength [expr {$loads > 9 ? "x4" : "x2"}]
  regsub {^ICGx[0-9]+} [$master getName] "ICG$strength" name
  $inst swapMaster [[ord::get_db] findMaster $name]
  incr sized
}
puts "clock gates sized: $sized"

global_connect
detailed_placement
check_placement -verbose
write_db build/flow/3_5_clock_gates.odb
