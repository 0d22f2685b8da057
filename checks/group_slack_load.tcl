if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7

# the kit warns about timing groups on output pins of a few cells
suppress_message STA 1212

# one corner per session, because a session with several corners gives wrong clock latencies
set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT_${tag}_nldm]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)

# parasitics
# before routing, wires are estimated from placement with the clock wires on M5, as the clock tree stage does.
proc load_parasitics {} {
  global platform
  if {$::env(SPEF) eq "estimate"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
}
load_parasitics

# port budgets follow the built tree. The SDC's load on the outputs comes after the parasitics, which are
# read again so that it is timed.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics
