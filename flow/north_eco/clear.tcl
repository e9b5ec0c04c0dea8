# ---------------------------------------------------------------------------
# clear.tcl   Status-clear ECO on release 1.2's routed top
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]
source [file join [file dirname [info script]] .. londrina corners.tcl]

set start $::env(START_DB)
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start.odb
set_dont_use $excluded_cells
set_routing_layers -signal $signal_layers
read_clocked_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $start.spef
}
report_stage clear_before

# The router follows every change from here on.
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
source $::env(ECO_PATCH)

# ---- start slack ---------------------------------------------------------------
# The setup slack at each old pin that the new gates will load, so that the
# repair can tell which old paths the new loads slowed.
proc sta_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} $inst]/$pin]
}

set start_slack [dict create]
foreach entry $eco_gates {
  foreach input [lindex $entry 2] {
    lassign [lindex $input 1] kind inst pin
    if {$kind eq "pin" && [$block findInst $inst] ne "NULL"} {
      dict set start_slack $inst/$pin [list $inst $pin [get_property [sta_pin $inst $pin] slack_max]]
    }
  }
}

# ---- start ---------------------------------------------------------------------
# Every cell of the start keeps its master and place unless the patch removes
# it; the comparison at the end lists what changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc place_at {inst origin} {
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
}

# ---- new registers ---------------------------------------------------------------
# Each new register is a scan flop near its anchor. It goes into a chain
# between two flops of one clock leaf, so that its scan hops see no skew, at
# the nearest hop whose leaf drives fewer than eight sinks, since Liberty's
# fanout limit of 8 holds on the clock too. Its reset and scan enable come
# from the nearest flops whose nets have room.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set new_nets [dict create]
set new_insts {}

proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend result $iterm
    }
  }
  return $result
}

proc scan_successor {flop} {
  set q [pin_net [$flop getName] Q]
  foreach iterm [$q getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

foreach entry $eco_added {
  lassign $entry name cell data output anchor_name
  set anchor [find_inst $anchor_name]

  # the nearest chain hop on a leaf with room for one more sink
  set hop ""
  set best 1e18
  lassign [$anchor getLocation] ax ay
  foreach flop [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $ax) + abs($fy - $ay)}]
    if {$distance >= $best} {
      continue
    }
    set clock [pin_net [$flop getName] CLK]
    if {[llength [sinks $clock]] >= 8} {
      continue
    }
    set next [scan_successor $flop]
    if {$next eq "" || [pin_net [[$next getInst] getName] CLK] ne $clock} {
      continue
    }
    set best $distance
    set hop [list $flop $next $clock]
  }
  if {$hop eq ""} {
    error "eco: no scan hop with a free clock sink near $anchor_name"
  }
  lassign $hop from next clock

  set inst [odb::dbInst_create $block $scan_master $name]
  lappend new_insts $inst
  set q [odb::dbNet_create $block $output]
  dict set new_nets $output $q
  connect $inst Q $q
  connect $inst CLK $clock
  lassign [$from getLocation] hx hy
  foreach pin {RESET_B SCE} {
    set source ""
    set closest 1e18
    foreach flop [$block getInsts] {
      if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $hx) + abs($fy - $hy)}]
      if {$distance < $closest && [llength [sinks [pin_net [$flop getName] $pin]]] < 8} {
        set closest $distance
        set source [pin_net [$flop getName] $pin]
      }
    }
    connect $inst $pin $source
  }
  connect $inst SCD [pin_net [$from getName] Q]
  connect [$next getInst] SCD $q
  place_at $inst [$from getLocation]
  puts [format "eco: %s on %s %.1f um from %s, scan %s -> %s -> %s" $name [$clock getName] \
    [expr {double($best) / $dbu}] $anchor_name [$from getName] $name [[$next getInst] getName]]
}

# ---- new gates -----------------------------------------------------------------
# Gate and net names of the new netlist clash with the start's, so the
# patch's own get a prefix.
set prefix eco_clear_

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $::prefix$name]
  }
  return [dict get $::new_nets $name]
}

proc reference_net {reference} {
  lassign $reference kind first second
  switch $kind {
    new     { return [new_net $first] }
    pin     { return [pin_net $first $second] }
    default { error "eco: reference $reference is not handled" }
  }
}

set gained {}
foreach entry $eco_gates {
  lassign $entry name cell inputs outputs
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $prefix$name]
  lappend new_insts $inst
  foreach output $outputs {
    lassign $output pin net
    connect $inst $pin [new_net $net]
  }
  foreach input $inputs {
    lassign $input pin reference
    set net [reference_net $reference]
    connect $inst $pin $net
    if {[lindex $reference 0] eq "pin"} {
      lappend gained $net
    }
  }
}

# ---- changed registers ------------------------------------------------------------
set old_data {}
foreach entry $eco_changed {
  lassign $entry name reference
  set inst [find_inst $name]
  lappend old_data [[pin_net $name D] getName]
  connect $inst D [reference_net $reference]
}
foreach entry $eco_added {
  lassign $entry name cell data
  connect [find_inst $name] D [reference_net $data]
}

# ---- dead gates --------------------------------------------------------------------
# A gate whose outputs reach no pin is removed, and so in turn are the gates
# that fed only it. Antenna diodes are no load.
proc live {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $old_data
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [live $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [string match sg13g2_*df* [[$driver getMaster] getName]]} {
    continue
  }
  set others 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [live [$iterm getNet]]} {
      set others 1
    }
  }
  if {$others} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend queue [$input getName]
      lappend touched $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: removed [llength $removed] cells: $removed"

# ---- placement -----------------------------------------------------------------------
# A new gate starts at the register whose cone it belongs to. The start's
# cells are locked while the new ones are legalized.
foreach entry [concat $eco_changed $eco_added] {
  set register [find_inst [lindex $entry 0]]
  set pending [list [[$register findITerm D] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [lsearch -exact $new_insts $inst] >= 0 && [$inst getPlacementStatus] eq "NONE"} {
        place_at $inst [$register getLocation]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] lies in no cone"
  }
}

# ---- fanout -------------------------------------------------------------------------
# An old net that the new gates take past Liberty's fanout of 8 drives them
# through a buffer of its own, and, where the net had eight sinks already,
# its nearest old sinks too, as many as the limit asks.
foreach net [lsort -unique $gained] {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [sinks $net] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set total [llength [sinks $net]]
  if {$total <= 8} {
    continue
  }
  set count [llength $loads]
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set others {}
  foreach iterm [sinks $net] {
    if {[lsearch -exact $new_insts [$iterm getInst]] < 0} {
      lassign [[$iterm getInst] getLocation] x y
      lappend others [list [expr {abs($x - $center_x) + abs($y - $center_y)}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach other [lsort -real -index 0 $others] {
    if {$total - [llength $loads] + 1 <= 8} {
      break
    }
    lappend loads [lindex $other 1]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
    -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]] \
    -buffer_name eco_clear_fanout -net_name eco_clear_fanout]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend new_insts $buffer
  dict set new_nets [[[$buffer findITerm X] getNet] getName] [[$buffer findITerm X] getNet]
  lappend touched [[$buffer findITerm X] getNet]
  puts "eco: [$net getName] drives $count new loads through [$buffer getName]"
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# ---- strip crossing ------------------------------------------------------------------
# A new register whose loads lie across the partitions drives them through
# one sg13g2_buf_16 at the north end of the TopMetal1 corridor, over the
# partitions' clock pin, as the reset, scan enable and test mode have theirs
# at the south end. Nothing can be placed along the 4.4 mm, so the net is
# then held from repair.
set reach [expr {round(900.0 * $dbu)}]
set crossing {}
set partitions_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pathgroup"} {
    set partitions_top [expr {max($partitions_top, [[$inst getBBox] yMax])}]
    set clock_pin [[$inst findITerm clk] getBBox]
  }
}
set corridor_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set corridor_y [expr {double($partitions_top) / $dbu + 12.0}]
foreach entry $eco_added {
  lassign $entry name
  set register [find_inst $name]
  lassign [$register getLocation] rx ry
  set far {}
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && abs([lindex [[$iterm getInst] getLocation] 1] - $ry) > $reach} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $far]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far \
    -location [list $corridor_x $corridor_y] -buffer_name clear_strip -net_name clear_strip]
  set buffer [$block findInst [get_full_name $buffer]]
  set net [[$buffer findITerm X] getNet]
  lappend crossing $net
  lappend touched $net [[$buffer findITerm A] getNet]
  puts "eco: [$net getName] crosses the strip from [$buffer getName] to $far"
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}

# ---- incremental route -------------------------------------------------------------
# Every net whose pins changed or moved since the snapshot loses its wires and
# is routed again.
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc reroute {state nets round} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [dict get $state $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set names {}
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName} name] || [$net isSpecial]} {
      continue
    }
    lappend names $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round reroutes [llength $names] nets: $names"
  global_route -end_incremental -congestion_report_file $::reports/11_clear_congestion_$round.rpt

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::reports/11_clear_drc.rpt -verbose 1

  if {[check_antennas -report_file $::reports/11_clear_antenna.rpt] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::reports/11_clear_drc.rpt -verbose 1
    check_antennas -report_file $::reports/11_clear_antenna.rpt
  }
  check_placement -verbose

  # written before extraction, which drops the router's patches
  save_stage 11_clear
  write_def $::results/final.def
  write_verilog $::results/final.v
  write_verilog -include_pwr_gnd $::results/final_power.v

  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::results/11_clear.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/11_clear.spef
  }
  return $names
}

set start_state [dict create]
dict for {name value} $before {
  dict set start_state $name [lrange $value 0 2]
}
set rerouted [reroute $start_state $touched 1]
report_stage clear_routed

# ---- repair ------------------------------------------------------------------------
# On the extracted wires, with the margins of the routed top's own repair.
# An old pin whose setup slack the new loads cut by more than 20 ps, to
# under 1 ns, drives them through a buffer beside it, so that its old paths
# see one small load. The slack at a pin is that of its worst path, which may
# be a new one, so a pin well above 1 ns needs nothing.
# Then only the new cells and nets may be sized or buffered, together with the
# new scan nets: everything else is held, and released again after it.
set routed_state [snapshot]
remove_fillers
global_route -start_incremental
dict for {key value} $start_slack {
  lassign $value inst pin before_slack
  set after_slack [get_property [sta_pin $inst $pin] slack_max]
  if {$before_slack - $after_slack <= 0.020 || $after_slack >= 1.0} {
    continue
  }
  set driver [$block findInst $inst]
  set loads {}
  foreach iterm [sinks [[$driver findITerm $pin] getNet]] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clear_isolate -net_name eco_clear_isolate]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend new_insts $buffer
  dict set new_nets [[[$buffer findITerm X] getNet] getName] [[$buffer findITerm X] getNet]
  puts [format "eco: %s/%s lost %.3f ns to the new loads (%.3f ns), which %s takes" \
    $inst $pin [expr {$before_slack - $after_slack}] $after_slack [$buffer getName]]
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set free_nets {}
foreach net [dict values $new_nets] {
  if {[lsearch -exact $crossing $net] < 0} {
    lappend free_nets $net
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $free_nets $net] < 0 && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.20
repair_timing -hold  -hold_margin  0.05
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $routed_state [$inst getName]]} {
    set status([$inst getName]) [$inst getPlacementStatus]
    if {[lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status([$inst getName])]} {
    $inst setPlacementStatus $status([$inst getName])
  }
}
if {[snapshot] ne $routed_state} {
  set rerouted [lsort -unique [concat $rerouted [reroute $routed_state {} 2]]]
} else {
  puts "eco: the repair changed nothing, and the first round's layout stands"
}

# ---- change list ---------------------------------------------------------------------
set out [open $reports/11_clear_changes.rpt w]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    puts $out [format "added    %-40s %s" $name $master]
    continue
  }
  lassign [dict get $before $name] old_master x y
  if {$old_master ne $master} {
    incr resized
    puts $out [format "resized  %-40s %s -> %s" $name $old_master $master]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    puts $out [format "moved    %-40s" $name]
  }
}
foreach name $removed {
  puts $out [format "removed  %-40s" $name]
}
puts $out [format "cells added %d, removed %d, resized %d, moved %d, nets rerouted %d" \
  $added [llength $removed] $resized $moved [llength $rerouted]]
close $out
puts [exec tail -1 $reports/11_clear_changes.rpt]

report_stage clear
