# The detailed router holds every window of a batch, with a 2 um margin around it, until the batch ends, and a
# batch is a whole parity class of the strip (819 windows on the global router's 0.57 um gcells). Route-8 held
# up to 46 GB in one class. Windows on gcells twice as wide overlap less, so a class holds less.
proc widen_gcells {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  if {$step > 0.8 * [$block getDbUnitsPerMicron]} {
    return
  }
  set step [expr {2 * $step}]
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [lindex $xs 0] [expr {([$die xMax] - [lindex $xs 0]) / $step}] $step
  $grid addGridPatternY [lindex $ys 0] [expr {([$die yMax] - [lindex $ys 0]) / $step}] $step
  puts "gcells of [expr {double($step) / [$block getDbUnitsPerMicron]}] um for detailed routing"
}
