# ---------------------------------------------------------------------------
# place.tcl   Placement of the low-power strip's own cells
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]

read_db $results/4_pdn.odb
read_libraries
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set die   [$block getDieArea]

# ---- regions -----------------------------------------------------------------
# The bottom row holds only the pin registers of the input link, the reset
# register and the status pin registers, with the cones between them and
# the pins. They are fenced in it for global placement, and the placer
# closes a fence to all other cells, so the rest of the top's logic stays
# in the north region. The fence is taken down before repair, so that
# buffers may go wherever their nets run.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pathgroup"} {
    lappend partitions $inst
  }
}
set bottom_top [$die yMax]
foreach inst $partitions {
  set bottom_top [expr {min($bottom_top, [[$inst getBBox] yMin])}]
}
set bottom_top [expr {$bottom_top - round(15.0 * [$block getDbUnitsPerMicron])}]

# Cone of logic behind a register's data pins, back to the ports
proc fan_in_cone {iterm} {
  set cone {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]
          || [[$inst getMaster] isSequential]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $cone
}

set bottom_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_link_rx.*} $name] || [string match {u_rst_sync.*} $name]
      || [string match {u_status_output.*} $name]} {
    dict set bottom_cells $name $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D}} {
        set bottom_cells [dict merge $bottom_cells [fan_in_cone $iterm]]
      }
    }
  }
}

set bottom_region [odb::dbRegion_create $block bottom_row]
odb::dbBox_create $bottom_region [$die xMin] [$die yMin] [$die xMax] $bottom_top
$bottom_region setRegionType INCLUSIVE
set bottom_group [odb::dbGroup_create $bottom_region bottom_row]

dict for {name inst} $bottom_cells {
  $bottom_group addInst $inst
}
puts "regions     [dict size $bottom_cells] cells fenced in the bottom row"

# The registers that launch the broadcast lane into u_pg3 and the link
# register belong over u_pg3's lane pins, within the floorplan's 200 um to
# either side and in depth. Left free, a few of them went up to 14 um
# beyond it (run lp-top-route-6), and fenced, they kept the path sum out of
# its place beside the macro (run lp-top-route-7). A register that global
# placement leaves outside a band of 190 um is therefore moved to its
# nearest edge. Legalization still moved one 4 um past the 200 um (run
# lp-top-route-8). A band of 170 um kept every register inside, but its
# placement left nine routing faults at partition pins that no reroute
# cleared (run lp-top-route-9).
set lane_reach [expr {round(190.0 * [$block getDbUnitsPerMicron])}]
set upper [lindex $partitions 0]
foreach inst $partitions {
  if {[[$inst getBBox] yMin] > [[$upper getBBox] yMin]} {
    set upper $inst
  }
}
proc launching_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*dfrbp* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set lane_x1 [$die xMax]
set lane_x2 [$die xMin]
set lane_cells {}
foreach iterm [$upper getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![string match bc_in_* $pin] && ![string match link_out_* $pin]} {
    continue
  }
  set lane_x1 [expr {min($lane_x1, [[$iterm getBBox] xMin])}]
  set lane_x2 [expr {max($lane_x2, [[$iterm getBBox] xMax])}]
  if {[string match bc_in_* $pin] && [set flop [launching_flop [$iterm getNet]]] ne "NULL"} {
    dict set lane_cells [$flop getName] $flop
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_link_register.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set lane_cells [$inst getName] $inst
  }
}
set lane_y1 [expr {[[$upper getBBox] yMax] + round(15.0 * [$block getDbUnitsPerMicron])}]
set lane_box [list [expr {max([$die xMin], $lane_x1 - $lane_reach)}] $lane_y1 \
  [expr {min([$die xMax], $lane_x2 + $lane_reach)}] [expr {$lane_y1 + $lane_reach}]]

# ---- placement ---------------------------------------------------------------
# The north region is about half full of cells after repair by design, so
# the placer spreads them at that density rather than packing them.
global_placement -routability_driven -density 0.60

odb::dbGroup_destroy $bottom_group
odb::dbRegion_destroy $bottom_region

lassign $lane_box box_x1 box_y1 box_x2 box_y2
set moved_lane 0
dict for {name inst} $lane_cells {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $box_x1), $box_x2 - [$box getDX])}]
  set y [expr {min(max([$box yMin], $box_y1), $box_y2 - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr moved_lane
  }
}
puts "lane        [dict size $lane_cells] lane registers, $moved_lane moved into the band over u_pg3's lane pins"

# ---- nets across the partitions ----------------------------------------------
# The partitions' reset, scan enable and test mode climb the strip beside the
# clock spine, in the gap of the partitions' TopMetal1 grid over their pins,
# which holds eight wires. Left to repair, each of them splits into a buffer
# a partition and overfills the gap. Each therefore gets one driver below
# u_pg0's pin, and one buffer at the gap's upper end for the north region's
# own loads, and repair leaves the net between the two alone.
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pathgroup"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set first      [lindex $partitions 0]
set north_bottom [[[lindex $partitions end] getBBox] yMax]
set driver_y   [microns [expr {[[$first getBBox] yMin] - round(8.0 * [$block getDefUnits])}]]
set local_y    [microns [expr {$north_bottom + round(17.0 * [$block getDefUnits])}]]

# A load belongs to the north region unless it is fenced in the bottom row:
# global placement can leave a north cell that talks to the bottom row
# below the north region's edge until legalization.
#
# The clock gates of the north region take the reset into their enables,
# and synthesis hangs those logic loads on its own buffers of the reset
# register's output rather than on the net at the partitions' pins. Every
# load of that buffer tree in the north region is therefore moved onto the
# net at u_pg0's pin, which carries the same signal, so that the strip
# serves it too.
proc buffer_input {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

set reset_net [[$first findITerm rst_n] getNet]
set root $reset_net
while {1} {
  set driver [$root getFirstOutput]
  if {$driver == "NULL" || [set upstream [buffer_input [$driver getInst]]] == "NULL"} {
    break
  }
  set root $upstream
}
set tree_nets [list $root]
set pending [list $root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [buffer_input [$iterm getInst]] != "NULL"} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output != "NULL" && $output ni $tree_nets} {
        lappend tree_nets $output
        lappend pending $output
      }
    }
  }
}
set moved 0
foreach net $tree_nets {
  if {$net == $reset_net} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [buffer_input $inst] != "NULL" || [dict exists $bottom_cells [$inst getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $reset_net
    incr moved
  }
}

# The tree's own buffers were placed among those loads, so they go back
# beside the reset register, and repair then starts from short nets.
set register [[$root getFirstOutput] getInst]
lassign [$register getLocation] register_x register_y
foreach net [lrange $tree_nets 1 end] {
  set buffer [[$net getFirstOutput] getInst]
  $buffer setLocation $register_x $register_y
  $buffer setPlacementStatus PLACED
}
puts [format "reset tree: %d nets from %s, %d north region loads moved to %s" \
  [llength $tree_nets] [$root getName] $moved [$reset_net getName]]

foreach port {rst_n scan_en test_mode} {
  set entry [$first findITerm $port]
  set partition_pins {}
  set north_pins {}
  foreach iterm [[$entry getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$inst getMaster] getName] eq "pathgroup"} {
      lappend partition_pins $pin
    } elseif {![dict exists $bottom_cells [$inst getName]]} {
      lappend north_pins $pin
    }
  }
  set x [microns [[$entry getBBox] xMin]]
  set held {}
  if {[llength $north_pins]} {
    set local [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $north_pins -location [list $x $local_y] \
      -buffer_name ${port}_north -net_name ${port}_north]
    lappend partition_pins [get_pins [get_full_name $local]/A]
    lappend held $local
  }
  set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $partition_pins -location [list $x $driver_y] \
    -buffer_name ${port}_strip -net_name ${port}_strip]
  lappend held $driver
  set_dont_touch $held
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $driver]/X]]
  puts [format "%-10s strip driver at x %.2f um, %d partition pins, %d north region loads" $port $x \
    [expr {[llength $partition_pins] - ([llength $north_pins] > 0)}] [llength $north_pins]]
}

# Each input gets a buffer at its pin: the reset register sits among its
# loads, far from rst_n. The outputs are left alone, since dac_txp and
# dac_txn are the macro's analog pins.
buffer_ports -inputs

# The functional constraints hold scan_en by case analysis, and repair leaves
# such nets unbuffered, so it is freed while the design is repaired to give
# the scan enable its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

# ---- timing at the slow corner -----------------------------------------------
# Until the partition has a timing view, paths at its pins are not timed,
# and the report says so in its first line.
set partition_views [get_lib_cells -quiet */pathgroup]
if {[llength $partition_views]} {
  set coverage "partitions timed by their view [get_full_name [lindex $partition_views 0]]"
} else {
  set coverage "partitions have no timing view: paths at their pins are not timed"
}
puts $coverage

set report [open $reports/5_place_setup.rpt w]
puts $report $coverage
close $report

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  >> $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/5_place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 5_place
