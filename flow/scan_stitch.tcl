source flow/libraries.tcl
read_db build/flow/2_3_scan_swap.odb
read_sdc constraints/mud_flow.sdc
source $platform/setRC.tcl

# a first placement, only to order the chains by location
global_placement -skip_io -density 0.6

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the clock port behind a register, through clock gates and buffers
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
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Order one domain's flops into chains. The flops are cut into horizontal bands of equal count, and each
# chain runs east along the lower half of its band and back west along the upper half, so it starts and
# ends near the scan ports on the west edge.
proc order_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $placed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set chain {}
    foreach entry [concat $east $west] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
  }
  return $chains
}

set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source $inst]
  if {![dict exists $domains $clock]} {
    puts "Error: [$inst getName] is clocked from '$clock', which is neither clk nor ring_clk"
    exit 1
  }
  dict lappend domains $clock $inst
}
set chains [concat [order_chains [dict get $domains clk] 8] [order_chains [dict get $domains ring_clk] 1]]

# The last flop of a chain also drives the scan output gate. A synchroniser's first stage must feed only its
# second stage, so such a flop is moved back from the end of the chain.
set and_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
file mkdir build/flow/reports
set report [open build/flow/reports/scan_chains.txt w]
for {set k 0} {$k < 9} {incr k} {
  set chain [lindex $chains $k]
  set last [expr {[llength $chain] - 1}]
  while {[string match *stage1_q* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # scan_out = chain end AND scan_en, so the output is constant in functional mode
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [odb::dbInst_create $block $and_gate scan_out_gate_$k]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net

  set domain [expr {$k < 8 ? "clk" : "ring_clk"}]
  puts $report "chain $k $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "chain $k ($domain): [llength $chain] flops"
}
close $report
global_connect

write_db build/flow/3_1_scan_stitch.odb
