# ---------------------------------------------------------------------------
# eco.tcl   Timing repair and pin faults on the routed low-power top
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]
source [file join [file dirname [info script]] .. londrina corners.tcl]

load_corners 9_route
read_clocked_constraints
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $results/9_route.spef
}
report_stage eco_before

# ---- repair ------------------------------------------------------------------
# In a dense input region the router detours some Farrow nets well past their
# global routes, and drivers sized for the shorter wires then miss. The repair
# runs again on the routed parasitics, with a margin for the sign-off's
# extraction, which reads about 0.1 ns worse than the flow's. The nets that
# cross the channels and the clock spine stay as the tree stage left them.
# Cells that move or change lose their wires for the incremental route.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.20
repair_timing -hold  -hold_margin  0.05

# ---- link inputs ---------------------------------------------------------------
# Flat timing counts the link's input delay from the register nearest the
# mean arrival of every register of the channel. With the gates, that mean
# lies in the partitions, 0.14 ns ahead of the bottom row's tree at the fast
# corner, where the top's own constraints count from the top's mean, so the
# link registers missed hold flat by up to 0.022 ns (run lp-checks-2). Each
# link register's data pin therefore gets a delay cell. The link's setup
# has more than 3 ns to spare.
foreach pin [get_pins {u_link_rx.*/D}] {
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name [get_cells -of_objects $pin]] _]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name hold_link_$name -net_name hold_link_$name
}

# The scan enable reaches the bottom row's scan flops in the same way, and
# missed hold flat in shift by 0.038 ns at the status register (run
# lp-checks-3), so each of their scan enable pins gets a delay cell too. The
# scan enable has 10 ns of its 40 ns shift period as budget.
foreach pin [get_pins {u_link_rx.*/SCE u_status_output.*/SCE}] {
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name [get_cells -of_objects $pin]] _]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name hold_scan_$name -net_name hold_scan_$name
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt

# ---- fill and route ----------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1

if {[check_antennas -report_file $reports/10_eco_antenna.rpt] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/10_eco_antenna.rpt
}

# ---- routing faults at the partitions' pins ----------------------------------
# A few top wires end on a partition pin too close to the partition's own
# wiring beside it (Metal4 spacing), and the router keeps them from round to
# round. The nets that a fault names lose their wires and are routed again,
# at most three times.
for {set round 1} {$round <= 3} {incr round} {
  set channel [open $reports/10_eco_drc.rpt r]
  set faults [regexp -all -inline {net:(\S+)} [read $channel]]
  close $channel
  set nets {}
  foreach {match name} $faults {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    break
  }
  puts "eco: round $round, [llength $nets] nets of routing faults routed again"
  foreach net $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
}
check_placement -verbose

# Written before extraction, which drops the router's patches
save_stage 10_eco
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

# ---- extracted timing --------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $results/10_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/10_eco.spef
}
report_stage eco
