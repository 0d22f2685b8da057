if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7

# typical corner
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT_TT_nldm]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design mud

# the SDC's output load comes after the parasitics, so they are read again
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

read_saif -scope TOP/mud_tb/dut $::env(ACTIVITY)
report_activity_annotation > $::env(RESULT).annotation
report_power -digits 6 > $::env(RESULT).power
