# ---------------------------------------------------------------------------
# cts.tcl   Clock spine, gated trees and repair, low-power strip
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]
source [file join [file dirname [info script]] .. londrina corners.tcl]
source $::env(LAYOUT_HOOKS)

load_corners 6_stitch
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ---- blocks and regions ------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    pathgroup { lappend partitions $inst }
    dacser    { set dac $inst }
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set input_top  [[[lindex $partitions 0] getBBox] yMin]
set dac_bottom [[[lindex $partitions end] getBBox] yMax]

# ---- output ports ------------------------------------------------------------
# The status and scan outputs get a buffer beside their pins. buffer_ports is
# not used, since it would also buffer dac_txp and dac_txn, which are the
# macro's analog outputs.
foreach port [get_ports {st_* scan_out*}] {
  set name [get_full_name $port]
  set box  [[$block findBTerm $name] getBBox]
  set x    [microns [$box xMin]]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_4 -location [list $x 2.0] \
    -buffer_name port_[regsub -all {[][]} $name _] -net_name port_[regsub -all {[][]} $name _]
}

# The scan enable and test mode are held by case analysis here, which
# buffer_ports passes over, so their pin buffers are put in by name.
foreach name {scan_en test_mode} {
  set x [microns [[[$block findBTerm $name] getBBox] xMin]]
  insert_buffer -net $name -buffer_cell sg13g2_buf_16 -location [list $x 2.0] \
    -buffer_name port_$name -net_name port_$name
}

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ---- clock spine -------------------------------------------------------------
# The clock pin feeds two branches: the bottom row's tree, and a spine
# driver at the top of the bottom row under u_pg0's clock pin. The spine
# climbs the strip on TopMetal1 in the gap of the partitions' grid that lies
# over their clock pins, drops onto each partition's pin by a via stack in
# the channel below it, and ends at one local buffer in the north region,
# which carries the macro's clock and the north region's registers. The partitions'
# reset, scan enable and test mode climb in the same gap.
set clock_net    [[$block findBTerm clk] getNet]
set block_pins   {}
set dac_row_pins {}
set input_pins   {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[[$inst getMaster] getName] eq "pathgroup"} {
    lappend block_pins $pin
  } elseif {[$inst getName] eq [$dac getName] || [[$inst getBBox] yMin] > $dac_bottom} {
    lappend dac_row_pins $pin
  } else {
    lappend input_pins $pin
  }
}
puts [format "clock pins: %d in the bottom row, %d in the north region, %d partitions" \
  [llength $input_pins] [llength $dac_row_pins] [llength $block_pins]]

set entry   [[[lindex $partitions 0] findITerm clk] getBBox]
set spine_x [microns [expr {([$entry xMin] + [$entry xMax]) / 2}]]
set spine_y [microns [expr {$input_top - round(8.0 * $dbu)}]]

set local_y [microns [expr {$dac_bottom + round(17.0 * $dbu)}]]
set dac_row_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $dac_row_pins \
  -location [list $spine_x $local_y] -buffer_name clk_dac_row -net_name clk_dac_row]

set spine   [insert_buffer -buffer_cell sg13g2_buf_16 \
  -load_pins [concat $block_pins [get_pins [get_full_name $dac_row_buffer]/A]] \
  -location [list $spine_x $spine_y] -buffer_name clk_spine -net_name clk_spine]

set port_x     [microns [[[$block findBTerm clk] getBBox] xMin]]
set input_root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $input_pins \
  -location [list $port_x 6.0] -buffer_name clk_input -net_name clk_input]

proc output_net {inst} {
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/X]]]
}
set dac_row_net [output_net $dac_row_buffer]
set input_net   [output_net $input_root]

# ---- spine corridor ----------------------------------------------------------
# The gap of the partitions' TopMetal1 grid over their clock pins, from the
# stripes in the partition's abstract.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set master     [[lindex $partitions 0] getMaster]
set clock_x    [expr {[$entry xMin] - [[[lindex $partitions 0] getBBox] xMin]}]
set corridor   [list 0 [$master getWidth]]
set shapes     [$master getObstructions]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    set shapes [concat $shapes [$mpin getGeometry]]
  }
}
foreach shape $shapes {
  if {[$shape getTechLayer] != $top_metal1} {
    continue
  }
  if {[$shape xMax] <= $clock_x} {
    lset corridor 0 [expr {max([lindex $corridor 0], [$shape xMax])}]
  } elseif {[$shape xMin] >= $clock_x} {
    lset corridor 1 [expr {min([lindex $corridor 1], [$shape xMin])}]
  } else {
    error "the partitions' clock pin lies under their TopMetal1 grid"
  }
}
puts [format "spine corridor: x %.2f .. %.2f um over the partitions" \
  [microns [lindex $corridor 0]] [microns [lindex $corridor 1]]]

# ---- routing over the partitions ---------------------------------------------
# The partitions' abstracts show their own wiring on Metal1 to Metal5 in
# detail, and the router would thread long nets through its gaps on thin
# metal (the spine reached a slew of 1.4 ns that way). Those layers are
# therefore closed over each partition, short of the pin strips at its two
# edges, and TopMetal1 is closed but for the corridor. The nets that cross a
# partition (the spine, and the reset, scan enable and test mode of the upper
# partitions and the north region) then climb straight up the corridor. Over
# 3.6 mm of TopMetal1 that is about 25 ohm, so they need no buffers, which
# the channels could not hold.
set pin_strip [expr {round(1.5 * $dbu)}]
foreach inst $partitions {
  set box [$inst getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMin] + $pin_strip}] [$box xMax] [expr {[$box yMax] - $pin_strip}]
  }
  lassign $corridor west east
  odb::dbObstruction_create $block $top_metal1 \
    [$box xMin] [$box yMin] [expr {[$box xMin] + $west}] [$box yMax]
  odb::dbObstruction_create $block $top_metal1 \
    [expr {[$box xMin] + $east}] [$box yMin] [$box xMax] [$box yMax]
}

detailed_placement

# ---- local trees -------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock too. The macro's 0.9 ns of
# internal insertion is in its timing view, so the north region's tree clocks the
# macro's pin that much ahead of the registers beside it.
# The tree builder builds below the nets that it is given and no further, so
# the output net of every clock gate is listed with the two roots. Each gate
# is then one sink of its root's tree, with its own tree below it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock gates: [llength $gated_nets]"

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets                      [concat [list $input_net $dac_row_net] $gated_nets] \
  -buf_list                      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                      sg13g2_buf_16 \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  100 \
  {*}$::tree_options
set_dont_touch [get_cells [list [get_full_name $spine] [get_full_name $dac_row_buffer]]]

# ---- nets kept from repair ---------------------------------------------------
# The corridor carries the four nets that cross the partitions, and the
# channels hold no cells, so repairs must neither split a net that crosses a
# partition nor buffer a lane from one partition to the next: their buffers
# would land in the bottom row or the north region, far off the nets' way.
set held {}
set crossing {}
set reach [expr {round(900.0 * $dbu)}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set low ""
  set high ""
  set blocks_only 1
  foreach iterm [$net getITerms] {
    set box  [$iterm getBBox]
    set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    if {[[[$iterm getInst] getMaster] getName] ne "pathgroup"} {
      set blocks_only 0
    }
  }
  if {$low eq ""} {
    continue
  }
  if {$high - $low > $reach} {
    lappend crossing $net
  }
  if {$high - $low > $reach || ($blocks_only && ![llength [$net getBTerms]])} {
    lappend held [$net getName]
  }
}
set_dont_touch [get_nets $held]
puts "nets kept from repair: [llength $held]"

# The buffers that drive the crossing nets take the strongest size, since
# nothing can be added along their 3.7 mm.
foreach net $crossing {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      replace_cell [$inst getName] sg13g2_buf_16
    }
    puts "crossing net [$net getName] driven by [$inst getName] ([[$inst getMaster] getName])"
  }
}
detailed_placement

# ---- spine on its routes -----------------------------------------------------
# Placement estimates lead the spine round the partitions on average metal, so
# the arrivals are judged on global routes.
read_clocked_constraints
global_route -congestion_report_file $reports/7_cts_congestion.rpt
estimate_parasitics -global_routing
report_stage cts_built

# ---- balance -----------------------------------------------------------------
# The north region holds nearly all of the top's registers, so its mean
# arrival is the mean against which the top's port budgets count, while
# flat timing counts them from the partitions' registers, which are the
# many. The north region stays later than the partitions by about the 0.9 ns
# that its tree adds ahead of the registers beside the macro less the
# partitions' own insertion, since the two share the spine. The bottom row's
# tree is therefore brought halfway between the two by buffers ahead of its
# root, one at a time. At the partitions' mean the bottom row stood 0.54 ns
# before the top's mean, over the port skew limit of 0.5 ns (run
# north-top-signoff-1); at the north region's mean the scan enable missed
# hold into it by 5 ps in flat timing at the fast corner (run north-checks-1).
set head $input_root
set delays {}
for {set step 0} {$step < 24} {incr step} {
  set arrivals [clock_arrivals]
  set target   [expr {([lindex [dict get $arrivals partitions] 0] + [lindex [dict get $arrivals dac_row] 0]) / 2.0}]
  set input    [lindex [dict get $arrivals input] 0]
  puts [format "balance %2d: bottom row %.3f ns, target %.3f ns, partitions %.3f ns, north region %.3f ns" \
    $step $input $target [lindex [dict get $arrivals partitions] 0] [lindex [dict get $arrivals dac_row] 0]]
  if {$input >= $target - 0.06} {
    break
  }
  global_route -start_incremental
  set head [insert_buffer -load_pins [get_pins [get_full_name $head]/A] -buffer_cell sg13g2_buf_8 \
    -location [list $port_x [expr {10.0 + 4.0 * $step}]] -buffer_name clk_input_delay -net_name clk_input_delay]
  lappend delays $head
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if {[llength $delays]} {
  set_dont_touch $delays
}
file delete $reports/7_cts_balance.rpt
report_arrivals $reports/7_cts_balance.rpt

# ---- timing repair -----------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.05
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_cts_congestion.rpt

# ---- results -----------------------------------------------------------------
estimate_parasitics -global_routing
report_stage cts
save_stage 7_cts
