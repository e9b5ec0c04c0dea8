# ---------------------------------------------------------------------------
# floorplan.tcl   Partition outline, SRAM column and port pins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]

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
set dbu   [$block getDefUnits]

# ---- netlist figures ---------------------------------------------------------
# Every flop gets its scan twin after the floorplan, so its area counts now.
set cell_area    0.0
set scan_area    0.0
set cell_count   0
set buffer_count 0
set flop_count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match sg13g2_buf_* $name]} {
        incr buffer_count
    }
    if {[string match sg13g2_dfrbp* $name]} {
        set twin [[ord::get_db] findMaster [string map {sg13g2_d sg13g2_sd} $name]]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr flop_count
    }
}

# ---- SRAM column -------------------------------------------------------------
# The SRAMs stand in one column against the west edge, in back-to-back pairs.
# All their signal pins are on one edge, which faces a logic band. From the
# bottom: band, the trajectory and coefficient memories (the lower one's pins
# down, the upper one's up), band, delay lines (pins down, then up), band.
# The delay lines sit high, near the complex multipliers that feed the result
# lane on the top edge. With an odd count the last memory stands alone, its
# pins down.
set halo_x     20.0
set halo_y     30.0
set pair_gap   20.0

set delay_lines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        RM_IHPSG13_2P_*         { lappend delay_lines $inst }
        RM_IHPSG13_1P_256x16_*  { set coefficient_memory $inst }
        RM_IHPSG13_1P_*         { set trajectory_memory  $inst }
    }
}
if {![llength $delay_lines] || ![info exists trajectory_memory] || ![info exists coefficient_memory]} {
    error "floorplan: the column needs delay lines, a trajectory and a coefficient memory"
}
set delay_lines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_lines]

# The build sets the lower pair's order. At one path the trajectory memory
# stands below with its pins down. At two paths its 64-bit read data feed 512
# window registers, which the placer puts beside the upsampler in the band
# between the pairs, so there it stands above the coefficient memory with its
# pins up, facing that band.
set lower_pair {}
foreach name $::env(LOWER_PAIR) {
    lappend lower_pair [set ${name}_memory]
}

set column {}
foreach inst [concat $lower_pair $delay_lines] {
    lappend column $inst [expr {[llength $column] % 4 == 0 ? "R0" : "MX"}]
}
set pair_count [expr {([llength $column] / 2 + 1) / 2}]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ---- outline -----------------------------------------------------------------
# The strip's 4:1 outline sets the width, which the build passes in. With A_p
# the partition's core area from the equation below (about 770,000 um2 at one
# path), C the top's own cells after repair (about 244,000 um2, placed at 50% of
# the top's free area) and the DAC row 315 um tall, the strip is
# (4 A_p + 2 C + 141,900) / W + 75 um tall, and 4:1 gives W = 984 um at one path:
# 743 um for the SRAM column with its halos and about 235 um for the east logic
# column. The height follows from the area equation
#
#     H_core = (A_cells * k / u + A_keepout) / W_core
#
# with A_cells the synthesized cell area plus the scan flops' growth, k = 1.10
# for the clock tree and the repairs still to come (measured on the first
# routed partition, run pg-signoff-3; the build passes it, since the north
# build's feedthrough repeaters take it to 1.12), u = 0.54 the utilization of
# the placeable area, and A_keepout the SRAMs with their halos. Each pair's
# keep-out is the union of its two halo boxes, which the 20 um gap joins; a
# memory without a partner keeps its own box.
set die_width     $::env(PARTITION_WIDTH)
set row_height    3.78
set site_width    0.48
set margin_x      [expr {5 * $site_width}]
set margin_y      $row_height
set allowance     $::env(PARTITION_ALLOWANCE)
set utilization   0.54
set core_width    [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]

set keepout 0.0
foreach {lower lower_orient upper upper_orient} $column {
    lassign [macro_size $lower] lower_w lower_h
    if {$upper eq ""} {
        set keepout [expr {$keepout + ($lower_w + $halo_x) * ($lower_h + 2 * $halo_y)}]
        continue
    }
    lassign [macro_size $upper] upper_w upper_h
    set wide   [expr {max($lower_w, $upper_w)}]
    set narrow [expr {min($lower_w, $upper_w)}]
    set height [expr {$lower_h + $pair_gap + $upper_h + 2 * $halo_y}]
    set keepout [expr {$keepout + ($narrow + $halo_x) * $height}]
    if {$lower_w > $upper_w} {
        set keepout [expr {$keepout + ($wide - $narrow) * ($lower_h + 2 * $halo_y)}]
    } elseif {$upper_w > $lower_w} {
        set keepout [expr {$keepout + ($wide - $narrow) * ($upper_h + 2 * $halo_y)}]
    }
}

set placed_area  [expr {($cell_area + $scan_area) * $allowance}]
set placeable    [expr {$placed_area / $utilization}]
set rows         [expr {int(ceil(($placeable + $keepout) / $core_width / $row_height))}]
set core_height  [expr {$rows * $row_height}]
set die_height   [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_partition_tracks
set_routing_layers -signal $signal_layers

# ---- macro placement ---------------------------------------------------------
# Bands take what the column leaves: the outer ones one share each, and those
# between pairs two shares, because two pin edges face them.
set column_height 0.0
set gaps 0
foreach {inst orient} $column {
    set column_height [expr {$column_height + [lindex [macro_size $inst] 1]}]
    if {$orient eq "MX"} {
        incr gaps
    }
}
set keepout_height [expr {$column_height + $gaps * $pair_gap + 2 * $pair_count * $halo_y}]
set band [expr {($core_height - $keepout_height) / (2 * $pair_count)}]
if {$band < 2 * $row_height} {
    error "floorplan: core of $core_height um leaves no logic band beside the SRAM column"
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

set x [expr {$margin_x}]
set y [expr {$margin_y + $band + $halo_y}]
foreach {inst orient} $column {
    lassign [macro_size $inst] width height
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list $x [expr {$margin_y + [snap [expr {$y - $margin_y}] $row_height]}]]
    $inst setPlacementStatus FIRM
    if {$orient eq "R0"} {
        set y [expr {$y + $height + $pair_gap}]
    } else {
        set y [expr {$y + $height + $halo_y + 2 * $band + $halo_y}]
    }
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---- pins --------------------------------------------------------------------
# Each lane bit enters on the bottom edge at the x where the same bit leaves on
# the top edge, so the partitions stack with straight hops across the channels.
# Pins sit over the east logic column, alternating Metal2 and Metal4.
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend bits $name
        }
    }
    lsort -dictionary $bits
}

proc lane {bottom top} {
    set bottom_bits [port_bits $bottom]
    set top_bits    [port_bits $top]
    set pairs {}
    for {set i 0} {$i < max([llength $bottom_bits], [llength $top_bits])} {incr i} {
        lappend pairs [list [lindex $bottom_bits $i] [lindex $top_bits $i]]
    }
    return $pairs
}

set pin_columns {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend pin_columns [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    lappend pin_columns [list "scan_out\[[expr {$chain + 4}]\]" "scan_in\[[expr {$chain + 4}]\]"]
}
# With feedthrough lanes the broadcast comes down from the top's north
# region, so it enters on the top edge, and the input link climbs beside it.
if {$::env(PARTITION_LANES) eq "feedthrough"} {
    foreach field {valid cfg_valid cfg_path* cfg_target* cfg_index* cfg_data* i* q*} {
        lappend pin_columns {*}[lane "bc_out_$field" "bc_in_$field"]
    }
    foreach field {valid sop cfg* i* q*} {
        lappend pin_columns {*}[lane "link_in_$field" "link_out_$field"]
    }
} else {
    foreach field {valid cfg_valid cfg_path* cfg_target* cfg_index* cfg_data* i* q*} {
        lappend pin_columns {*}[lane "bc_in_$field" "bc_out_$field"]
    }
}
lappend pin_columns {*}[lane {rs_in_valid*} {rs_out_valid*}]
lappend pin_columns {*}[lane {rs_in_i*} {rs_out_i*}]
lappend pin_columns {*}[lane {rs_in_q*} {rs_out_q*}]
lappend pin_columns {*}[lane {pg_id_in*} {pg_id_out*}]
lappend pin_columns [list sd_out_ready sd_in_ready] [list sd_out_error sd_in_error]

set pin_pitch [expr {2 * $site_width}]
set pin_x [expr {$die_width - $margin_x - $pin_pitch * [llength $pin_columns]}]

# The clock, reset and scan control pins sit in the middle of the last gap
# of the TopMetal1 grid west of the lanes. The level above brings these four
# nets up the strip in that gap and drops each one straight onto its pin, so
# every partition's clock pin is reached without a step on thin metal.
set half_pitch [expr {$grid_stripe_pitch / 2.0}]
set gap_count  [expr {int(floor(($pin_x - $margin_x - $grid_stripe_offset) / $half_pitch))}]
set gap_left   [expr {$margin_x + $grid_stripe_offset + ($gap_count - 1) * $half_pitch + $grid_stripe_width / 2.0}]
set gap_right  [expr {$gap_left + $half_pitch - $grid_stripe_width}]
set global_ports {clk rst_n scan_en test_mode}
set global_x [snap [expr {($gap_left + $gap_right) / 2.0 - $pin_pitch * ([llength $global_ports] - 1) / 2.0}] $pin_pitch]
if {$global_x < $gap_left + $grid_stripe_width || $global_x + $pin_pitch * [llength $global_ports] > $pin_x} {
    error "floorplan: no TopMetal1 gap west of the lanes for the clock and reset pins"
}
set index 0
foreach port $global_ports {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    place_pin -pin_name $port -layer $layer -location [list $global_x 0] -force_to_die_boundary
    set global_x [expr {$global_x + $pin_pitch}]
    incr index
}
puts [format "clock and reset pins under the TopMetal1 gap %.2f .. %.2f um" $gap_left $gap_right]

set index 0
foreach pin_column $pin_columns {
    lassign $pin_column bottom top
    set layer [lindex $pin_layers [expr {$index % 2}]]
    if {$bottom ne ""} {
        place_pin -pin_name $bottom -layer $layer -location [list $pin_x 0] -force_to_die_boundary
    }
    if {$top ne ""} {
        place_pin -pin_name $top -layer $layer -location [list $pin_x $die_height] -force_to_die_boundary
    }
    set pin_x [expr {$pin_x + $pin_pitch}]
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin place: $unplaced"
}

# ---- report ------------------------------------------------------------------
set report [open $reports/floorplan.rpt w]
puts $report [format "%-28s %12d" "cells" $cell_count]
puts $report [format "%-28s %12d" "buffers" $buffer_count]
puts $report [format "%-28s %12d" "cells without buffers" [expr {$cell_count - $buffer_count}]]
puts $report [format "%-28s %12d" "flops to swap" $flop_count]
puts $report [format "%-28s %12.1f" "cell area um2" $cell_area]
puts $report [format "%-28s %12.1f" "scan growth um2" $scan_area]
puts $report [format "%-28s %12.1f" "placed area target um2" $placed_area]
puts $report [format "%-28s %12.1f" "placeable area um2" $placeable]
puts $report [format "%-28s %12.1f" "keep-out area um2" $keepout]
puts $report [format "%-28s %12.3f" "core width um" $core_width]
puts $report [format "%-28s %12.3f" "core height um" $core_height]
puts $report [format "%-28s %12.3f" "die height um" $die_height]
puts $report [format "%-28s %12.3f" "logic band um" $band]
close $report

save_stage 1_floorplan
