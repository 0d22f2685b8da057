source flow/libraries.tcl
source flow/gcells.tcl
read_db build/flow/5_4_eco_buffered.odb
set block [ord::get_db_block]
set reports build/flow/reports

proc open_nets {block} {
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  return $open
}
puts "eco-reroute: [open_nets $block] nets to route"

# Only the open nets have guides, so the router's first passes route them around the wires in place.
set_routing_layers -signal M2-M7 -clock M4-M7
widen_gcells
detailed_route -output_drc $reports/5_4_reroute_drc.rpt -droute_end_iter 30 -verbose 1

set report [open $reports/5_4_reroute_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set open [open_nets $block]
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
  error "eco-reroute: the antenna check gave no count"
}
puts "eco-reroute: $violations routing violations, $open nets without wires, $antenna_nets antenna nets"
if {$violations > 0 || $open > 0 || $antenna_nets > 0} {
  error "eco-reroute: the rerouted database is not clean"
}

place_fill
write_db build/flow/5_4_eco_rerouted.odb
