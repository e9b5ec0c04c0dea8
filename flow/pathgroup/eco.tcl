# ---------------------------------------------------------------------------
# eco.tcl   Setup repair on the routed partition
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)

load_corners 7_route
read_clocked_constraints
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $results/7_route.spef
}
report_stage eco_before

# ---- repair ------------------------------------------------------------------
# The router can lengthen a net well past its global route, and the repair on
# global routes sized its driver for the shorter wire. A driver on a path
# within 0.25 ns of failing (the sign-off's extraction read up to 0.17 ns worse
# than the flow's on this partition) whose output slew is over 0.5 ns at the
# slow corner takes the strongest size of its function, up to 8. Only drivers change, so no net gains a cell,
# and cells that move or change lose their wires for the incremental route.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set weak {}
foreach cell [get_cells *] {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [get_property $cell ref_name] -> function size]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin slack_max] < 0.25 && [get_property $pin slew_max] > 0.5} {
            lappend weak [list [get_full_name $cell] $function $size]
        }
    }
}

remove_fillers
global_route -start_incremental

# The same long nets can carry more than their driver's capacitance limit.
repair_design -slew_margin 10 -cap_margin 10

foreach item [lsort -unique $weak] {
    lassign $item name function size
    set stronger $size
    foreach lib_cell [get_lib_cells ${function}_*] {
        regexp {_([0-9]+)$} [get_name $lib_cell] -> candidate
        if {$candidate > $stronger && $candidate <= 8 && [lsearch -glob $excluded_cells ${function}_$candidate] < 0} {
            set stronger $candidate
        }
    }
    if {$stronger > $size} {
        replace_cell $name ${function}_$stronger
        puts "eco: $name ${function}_$size -> ${function}_$stronger"
    }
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ---- fill and route ----------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

save_stage 8_eco
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

# ---- extracted timing --------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $results/8_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/8_eco.spef
}
report_stage eco
