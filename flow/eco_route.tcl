source flow/libraries.tcl
source flow/gcells.tcl
read_db build/flow/5_4_eco_repaired.odb
set block [ord::get_db_block]
set reports build/flow/reports

# nets that the repair left without wires
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "eco: $open nets to route"

# violations that the main route left
set left 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set report [open $reports/5_2_route_drc.rpt]
  set left [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: $left violations left by detailed route"

if {$open > 0 || $left > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  widen_gcells
  detailed_route -output_drc $reports/5_4_route_drc.rpt -droute_end_iter 64 -verbose 1

  place_fill
}

write_db build/flow/5_4_eco.odb
