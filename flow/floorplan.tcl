source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(NETLIST)
link_design mud

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline. The die is exactly 5:1 and the core is inset by four rows on every side. The core height is the
# whole number of rows, rounded up, that gives 54% utilization: with margin m and core height h the core is
# (5 (h + 2m) - 2m) wide, so 5 h^2 + 8 m h = core area.
set row 0.27
set margin [expr {4 * $row}]
set utilization 0.54
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height_exact [expr {(-8.0 * $margin + sqrt(64.0 * $margin * $margin + 20.0 * $core_target)) / 10.0}]
set rows [expr {int(ceil($height_exact / $row))}]
set core_height [expr {$rows * $row}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {5.0 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# signals stay on M2 to M7, so M8 and M9 carry only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

# Macros. Positions count from the core's west edge. Each input bank is a pair of macros stacked at one end
# of the strip, one on the south edge and one on the north edge, pins facing the core: bank 0 at the west end
# in MY, bank 1 at the east end in R0. The two factor-bank macros sit on the north edge facing each other
# across the channel above the back end.
set input_macros {}
set factor_macros {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend input_macros [$inst getName] }
    fakeram_256x64 { lappend factor_macros [$inst getName] }
  }
}
# sorted by name, the two macros of a bank come next to each other
set input_macros [lsort $input_macros]
set factor_macros [lsort $factor_macros]
if {[llength $input_macros] != 4 || [llength $factor_macros] != 2} {
  puts "Error: expected four fakeram7_64x256 and two fakeram_256x64, found [llength $input_macros] and [llength $factor_macros]"
  exit 1
}

set input_master [[$block findInst [lindex $input_macros 0]] getMaster]
set factor_master [[$block findInst [lindex $factor_macros 0]] getMaster]
set input_width [microns [$input_master getWidth]]
set input_height [microns [$input_master getHeight]]
set factor_width [microns [$factor_master getWidth]]
set factor_height [microns [$factor_master getHeight]]
set input_end 10.0
set factor_west 210.0
set factor_east 270.0

# the macro pins land on M4 tracks when y is a whole number of M4 pitches
set pin_pitch 0.048
set south_y [expr {ceil($margin / $pin_pitch) * $pin_pitch}]
set north_y [expr {floor(($margin + $core_height - $input_height) / $pin_pitch) * $pin_pitch}]
set bank_x [list [expr {$margin + $input_end}] [expr {$margin + $core_width - $input_end - $input_width}]]
foreach {south north} $input_macros x $bank_x orientation {MY R0} {
  place_macro -macro_name $south -location [list $x $south_y] -orientation $orientation
  place_macro -macro_name $north -location [list $x $north_y] -orientation $orientation
}
set factor_y [expr {floor(($margin + $core_height - $factor_height) / $pin_pitch) * $pin_pitch}]
lassign $factor_macros west east
place_macro -macro_name $west -location [list [expr {$margin + $factor_west}] $factor_y] -orientation MY
place_macro -macro_name $east -location [list [expr {$margin + $factor_east - $factor_width}] $factor_y] -orientation R0

# Keep-outs. Rows stop one site-row short of every macro edge so that the M4 pins stay reachable, and a soft
# blockage in front of each pin edge keeps global placement out of the room for about five hold buffers on
# every macro input. Buffers that repair adds later may use it.
set halo [expr {4 * $row}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
foreach name [concat $input_macros $factor_macros] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set depth [expr {5 * $inputs * $buffer_area / [microns [$master getHeight]]}]
  set depth [expr {ceil($depth / 0.054) * 0.054}]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1]
  } else {
    set strip [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1]
  }
  create_blockage -region $strip -soft
  set margin_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin_dbu $margin_dbu $margin_dbu $margin_dbu
  puts [format "%s %s at (%.3f, %.3f), %d inputs, buffer room %.3f um" $name [$inst getOrient] $x0 $y0 $inputs $depth]
}

# The gap between a bank's two macros is too low for useful logic and its cells would reach their
# neighbours only over the macros, so it takes no cells at all.
foreach x $bank_x {
  create_blockage -region [list [expr {$x - $halo}] [expr {$south_y + $input_height}] \
    [expr {$x + $input_width + $halo}] $north_y]
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Pins. Each group is spread evenly at a fixed pitch on its edge, vertical pins on M5 at the north and south
# edges and horizontal pins on M4 at the west and east edges. The input stream ends near x = 200 um of the
# core, the LLR stream is centred on the south edge, and the west edge is centred on the clock. Pins that
# land between tracks are moved to the nearest one without further notice.
suppress_message PPL 70

proc ports {args} {
  set found {}
  foreach pattern $args {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
    set bits {}
    foreach name $names {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

proc place_row {names edge layer start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $track]
  if {$edge in {north south}} {
    set offset [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
  } else {
    set offset [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
  }
  set pitch_tracks [expr {round($pitch / ([$track getPitch] / double($dbu)))}]
  set step [expr {$pitch_tracks * [$track getPitch] / double($dbu)}]
  set position [expr {$offset + round(($start - $offset) / ([$track getPitch] / double($dbu))) * [$track getPitch] / double($dbu)}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

set stream_in [ports s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast s_axis_tready]
set pitch 0.192
set start [expr {$margin + 200.0 - [llength $stream_in] * $pitch}]
place_row $stream_in north M5 $start $pitch

set stream_out [ports m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast m_axis_tready]
set start [expr {$die_width / 2 - [llength $stream_out] * $pitch / 2}]
place_row $stream_out south M5 $start $pitch

set west_pins [ports scan_in* scan_en rst_n ring_rst_n clk ring_clk \
  ring_in_valid ring_in_first ring_in_data* ring_in_ready scan_out*]
set pitch 1.536
set clock_index [lsearch $west_pins clk]
place_row $west_pins west M4 [expr {$die_height / 2 - $clock_index * $pitch}] $pitch

set east_pins [ports ring_out_valid ring_out_first ring_out_data* ring_out_ready]
place_row $east_pins east M4 [expr {$die_height / 2 - [llength $east_pins] * $pitch / 2}] $pitch

write_db build/flow/2_1_floorplan.odb
