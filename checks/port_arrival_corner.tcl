source [file join [file dirname [info script]] group_slack_load.tcl]

# a register's clock arrival is taken midway between its early and late clock paths. Every register of
# this design takes the rising edge.
proc clock_arrival {clock_pin} {
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# must-fail input
# the clock of a flip-flop that captures s_axis_tvalid is taken through a chain of buffers placed on
# the register.
if {$::env(LATE_BUFFERS) > 0} {
  foreach end [find_timing_paths -from [get_ports s_axis_tvalid] -path_delay max -group_path_count 1000] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint lib_pin_name] eq "D"} {
      break
    }
  }
  set register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  set clock_pin [$register findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  lassign [$register getLocation] x y
  for {set index 0} {$index < $::env(LATE_BUFFERS)} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $clock_pin connect $net
  load_parasitics
  puts "late clock on [$register getName] through $::env(LATE_BUFFERS) buffers"
}

set result [open $::env(RESULT) w]
foreach clock {clk ring_clk} patterns [list $::env(CLK_PORTS) $::env(RING_PORTS)] {
  set inputs [get_ports $patterns -filter "direction==input"]
  set outputs [get_ports $patterns -filter "direction==output"]
  set registers {}
  set others 0

  # registers that capture from the input ports, leaving out clock gates
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $end endpoint]
      if {[get_property $end endpoint_clock] ne [get_clocks $clock] || [get_property $endpoint is_port]} {
        continue
      }
      set cell [get_cells -of_objects $endpoint]
      if {![llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]} {
        incr others
        continue
      }
      dict set registers [get_full_name $cell] input
    }
  }

  # registers that launch to the output ports
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
                   -unique_paths_to_endpoint] {
      set startpoint [get_property $end startpoint]
      if {[get_property $startpoint is_port]} {
        continue
      }
      set cell [get_cells -of_objects $startpoint]
      if {![llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]} {
        incr others
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $registers $name] && [dict get $registers $name] eq "input"} {
        dict set registers $name both
      } else {
        dict set registers $name output
      }
    }
  }

  set period [get_property [get_clocks $clock] period]
  puts $result [list clock $::env(CORNER) $clock [mean_clock_arrival $clock] $period $others]
  dict for {name direction} $registers {
    set cell [get_cells $name]
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock==1"] 0]
    set arrival [clock_arrival $clock_pin]
    puts $result [list register $::env(CORNER) $clock $name $direction $arrival]
  }
}
close $result
