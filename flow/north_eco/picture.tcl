# ---------------------------------------------------------------------------
# picture.tcl   Pictures of the status-clear ECO's changes
# ---------------------------------------------------------------------------
set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- changed cells and nets ------------------------------------------------------
# The cells that the start lacks, by the change list of the ECO stage, and the
# clear net that crosses the strip.
set added {}
set channel [open $::env(CHANGES) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^added\s+(\S+)} $line -> name]} {
    lappend added $name
  }
}
close $channel
if {![llength $added]} {
  error "picture: $::env(CHANGES) lists no added cell"
}

gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

set box {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no instance $name"
  }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  if {![llength $box]} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
foreach net [$block getNets] {
  if {[string match clear_strip* [$net getName]]} {
    gui::highlight_net [$net getName] 1
  }
}

# ---- whole strip and north region ---------------------------------------------------
set die [$block getDieArea]
save_image -width 400 \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(IMAGE_FILE)

# The north region's changes: the decoder's cone, the two new registers and
# the corridor's north end.
set low_x 1e12
set low_y 1e12
set high_x 0
set high_y 0
foreach name $added {
  set bbox [[$block findInst $name] getBBox]
  if {[$bbox yMin] > [$die yMax] / 2} {
    set low_x  [expr {min($low_x, [$bbox xMin])}]
    set low_y  [expr {min($low_y, [$bbox yMin])}]
    set high_x [expr {max($high_x, [$bbox xMax])}]
    set high_y [expr {max($high_y, [$bbox yMax])}]
  }
}
set margin [expr {30.0 * $dbu}]
save_image -width 700 \
  -area [lmap value [list [expr {$low_x - $margin}] [expr {$low_y - $margin}] \
    [expr {$high_x + $margin}] [expr {$high_y + $margin}]] {expr {$value / double($dbu)}}] \
  $::env(DETAIL_FILE)
