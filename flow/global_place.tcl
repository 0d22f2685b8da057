source flow/libraries.tcl
read_db build/flow/3_1_scan_stitch.odb

# a constraint whose object matches nothing only warns, so the messages are kept and checked below
utl::teeStringBegin
read_sdc constraints/mud_flow.sdc
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# every port that switches gets its own buffer next to the pin
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_connect

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement

# flow checks that stop the run
set failures 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+.*not found} $line]} {
    puts "Error: constraint matches nothing: $line"
    incr failures
  }
}

# An endpoint that only a set_max_delay times (the reset synchronisers' first stages) still counts as
# unconstrained in check_setup, so it is held to having a timed path instead.
foreach {kind flags} {
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "register without a clock" {0 0 0 1 0 0 0}
  "combinational loop" {0 0 0 0 0 1 0}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [get_pins -quiet $name]
      if {$kind eq "unconstrained endpoint" && [llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
        continue
      }
      puts "Error: $kind $name"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "Error: $message"
    incr failures
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr failures
    }
  }
}

report_worst_slack -max
report_tns
write_db build/flow/3_2_place_gp.odb
if {$failures > 0} {
  exit 1
}
