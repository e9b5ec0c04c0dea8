# ---------------------------------------------------------------------------
# floorplan.tcl   North strip: bottom row, partitions, north region
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $results/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]

# Microns to database units on the manufacturing grid
proc on_grid {microns} {
  upvar #0 dbu dbu grid grid
  return [expr {round($microns * $dbu / $grid) * $grid}]
}

# ---- Hard blocks by master ---------------------------------------------------
set partitions {}
set dac {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    pathgroup { lappend partitions $inst }
    dacser    { lappend dac $inst }
    default {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
if {[llength $partitions] != 4 || [llength $dac] != 1} {
  error "expected four pathgroup blocks and one dacser, found [llength $partitions] and [llength $dac]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set pg_master  [[lindex $partitions 0] getMaster]
set dac_master [$dac getMaster]
set pg_width   [expr {[$pg_master getWidth] / double($dbu)}]
set pg_height  [expr {[$pg_master getHeight] / double($dbu)}]
set dac_width  [expr {[$dac_master getWidth] / double($dbu)}]
set dac_height [expr {[$dac_master getHeight] / double($dbu)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ---- Outline -----------------------------------------------------------------
# The strip is one partition wide and stacks, from the bottom: the bottom
# row with the pin, reset and status registers, a channel, u_pg0 .. u_pg3
# with channels between them, a channel, and the north region, which holds
# the rest of the top's logic and the DAC macro in its north-west corner.
#
#   channel     15 um   plain: wires only, placement blocked
#   halo        15 um   around the DAC macro, no cells
#
# The top's own cells, C after scan, tree and repair, fill 50% of its free
# area, which is the bottom row plus the north region less the macro and
# its halo (A_macro, 430 x 315 um):
#
#   W * h_north - A_macro = 2 * C - F_bottom
#
# C is the netlist's cell area times 1.252 for scan, the tree and the
# repairs, the ratio that this top measured between its synthesized cells
# (212,998 um2) and its routed cells (266,681 um2, run lp-top-route-4). Its
# clock gates carry trees of their own below them, so it grows more than
# release 1.2's top, whose 1.205 left this one at 51.9%.
set channel     15.0
set halo        15.0
set growth      1.252
set bottom_rows $::env(INPUT_ROWS)

set die_width     [expr {ceil($pg_width / $site_width - 1e-6) * $site_width}]
set bottom_height [expr {$bottom_rows * $row_height}]
set top_cells     [expr {$cell_area * $growth}]
set macro_area    [expr {($dac_width + 2 * $halo) * ($dac_height + $halo)}]
set bottom_free   [expr {$die_width * $bottom_height}]
set north_needed  [expr {(2 * $top_cells - $bottom_free + $macro_area) / $die_width}]

# The north region ends on a whole row at the die's top edge, where the
# macro abuts it.
set stack      [expr {$bottom_height + 5 * $channel + 4 * $pg_height}]
set die_height [expr {ceil(($stack + $north_needed) / $row_height - 1e-6) * $row_height}]
set north_bottom [expr {$stack}]
set north_height [expr {$die_height - $north_bottom}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site      CoreSite

# The kit's cells sit on 0.48 um columns and 0.42 um rows, so the lower
# layers follow them rather than the platform's alternating pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---- Partition stack ---------------------------------------------------------
# u_pg0 sits above the bottom row and u_pg3 below the north region, all in
# R0: the broadcast and status pins on their top edges face the north
# region, and the link and result pins on their bottom edges the row below.
set channels {}
set y [expr {$bottom_height + $channel}]
lappend channels [list $bottom_height $y]
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation 0 [on_grid $y]
  $inst setPlacementStatus FIRM
  set top [expr {$y + $pg_height}]
  lappend channels [list $top [expr {$top + $channel}]]
  set y [expr {$top + $channel}]
}

# ---- DAC macro ---------------------------------------------------------------
# The lanes arrive in the partitions' east column, so the macro takes the
# north-west corner, with its data pins facing down into the region and
# path_sum between them and the result lane's entry. Its origin is on a
# Metal2 column so that its pins meet the router's tracks, with at least
# the halo to the west edge.
set column [expr {[[$tech findLayer Metal2] getPitch] / double($dbu)}]
set dac_x  [expr {ceil($halo / $column) * $column}]
set dac_y  [expr {$die_height - $dac_height}]
$dac setOrient R0
$dac setLocation [on_grid $dac_x] [on_grid $dac_y]
$dac setPlacementStatus FIRM

# ---- Keep-outs ---------------------------------------------------------------
foreach span $channels {
  lassign $span y1 y2
  create_blockage -region [list 0 $y1 $die_width $y2]
}
create_blockage -region [list [expr {$dac_x - $halo}] [expr {$dac_y - $halo}] \
  [expr {$dac_x + $dac_width + $halo}] $die_height]

# Rows are removed under the blocks and inside the channels and the halo,
# so the follow-pins and the placer see only the top's two regions.
cut_rows -halo_width_x $halo -halo_width_y $channel

# ---- Area figures ------------------------------------------------------------
set free_area [expr {$bottom_free + $die_width * $north_height - $macro_area}]
puts [format "outline     %.2f x %.2f um (%.2f:1), bottom row %.2f um, north region %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $bottom_height $north_height]
puts [format "free area   %.0f um2, netlist cells %.0f um2 (%.1f%%), expected after repair %.0f um2 (%.1f%%)" \
  $free_area $cell_area [expr {100.0 * $cell_area / $free_area}] $top_cells [expr {100.0 * $top_cells / $free_area}]]

save_stage 1_floorplan
