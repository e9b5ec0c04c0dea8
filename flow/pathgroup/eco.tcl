# ---------------------------------------------------------------------------
# eco.tcl   Setup repair on the routed partition
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)

load_corners 7_route
read_clocked_constraints
set block [ord::get_db_block]

read_corner_spef $results/7_route.spef
report_stage eco_before

# ---- repair ------------------------------------------------------------------
# The router lengthens some nets well past their global routes, and the repair
# on global routes sized their drivers for the shorter wires. The repair now
# runs again on the routed parasitics. Its margin covers the sign-off's
# extraction, which reads up to 0.17 ns worse than the flow's here: at 0.05 ns
# it left alone paths that the sign-off then passed by 9 ps.
# Cells that move or change lose their wires for the incremental route.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set setup_margin $::env(SETUP_MARGIN)
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  0.05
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
read_corner_spef $results/8_eco.spef
report_stage eco
