# ---------------------------------------------------------------------------
# floorplan.tcl   Channel strip, partition stack and DAC row
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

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
# The strip is one partition wide, rounded up to whole sites (984 um), and
# stacks, from the bottom: the input region, a channel, u_pg0 .. u_pg3 with
# channels between them, a channel, and the DAC row.
#
#   channel     15 um   plain: wires only, placement blocked
#   halo        15 um   around the DAC macro, no cells
#   DAC row    315 um   macro 300 um tall plus the halo below it
#
# The top's own cells, C after scan, tree and repair, fill 50% of its free
# area, which is the input region plus the DAC row beside the macro halo:
#
#   free    = W * h_input + (W - 400 - 2 * 15) * 315 = W * h_input + 174,510 um2
#   h_input = (2 * C - 174,510) / W
#
# The build passes the input region's rows. At one path, the top synthesized
# against the partition's final views and routed on the 793.80 um partition
# (run top-signoff-5) measured C = 223,440 um2 after scan, tree and repair:
#
#   h_input = (446,880 - 174,510) / 984 = 276.8 um, so 73 rows (275.94 um)
#
# The die is then rounded up to whole rows so that the rows reach its top
# edge, where the macro sits; the extra (under one row) lies below the
# first channel, where no row fits, and brings the region to 279.06 um.
#
# The DAC row holds only path_sum and dac_if, so the input region carries
# nearly all of C. At one path it is at 79% density (run release-1.0).
#
# At two paths the strip is 1,244.16 um wide and the DAC row's free area
# (256,460 um2) holds about 19,000 um2 of cells, so the equation above would
# need the input region about 97% full. The build passes 49 rows there, the
# densest input region that routed clean and met timing after the routed
# repair (run dual-top-route-6): about 94% of it is cells after repair, and
# the top fills about 49% of its free area. At 48 rows the router detoured
# Farrow nets that the repair could not mend (run dual-top-route-7).
set channel    15.0
set halo       15.0
set dac_row    315.0
set input_rows $::env(INPUT_ROWS)

set die_width  [expr {ceil($pg_width / $site_width - 1e-6) * $site_width}]
set stack      [expr {5 * $channel + 4 * $pg_height + $dac_row}]
set die_height [expr {ceil(($input_rows * $row_height + $stack) / $row_height - 1e-6) * $row_height}]
set input_height [expr {$die_height - $stack}]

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
# u_pg0 sits above the input region and u_pg3 below the DAC row, all in R0
# so that the _in pins face the broadcast source below.
set channels {}
set y [expr {$input_height + $channel}]
lappend channels [list $input_height $y]
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation 0 [on_grid $y]
  $inst setPlacementStatus FIRM
  set top [expr {$y + $pg_height}]
  lappend channels [list $top [expr {$top + $channel}]]
  set y [expr {$top + $channel}]
}

# ---- DAC macro ---------------------------------------------------------------
# The partitions' lanes run up their east column, so the macro takes the
# west end of the DAC row and path_sum sits east of it, above u_pg3's
# result pins. Its origin is on a Metal2 column so that its pins meet the
# router's tracks, with at least the halo to the west edge.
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
set free_area [expr {$die_width * $input_height + ($die_width - $dac_width - 2 * $halo) * $dac_row}]
puts [format "outline     %.2f x %.2f um (%.2f:1), input region %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $input_height]
puts [format "free area   %.0f um2, netlist cells %.0f um2 (%.1f%%)" \
  $free_area $cell_area [expr {100.0 * $cell_area / $free_area}]]

save_stage 1_floorplan
