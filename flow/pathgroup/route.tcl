# ---------------------------------------------------------------------------
# route.tcl   Port diodes, routing, antenna repair and fill
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)

load_corners 6_cts
read_clocked_constraints
set block [ord::get_db_block]

# ---- port diodes -------------------------------------------------------------
# The level above sees no gate area behind this block's abstract, so its long
# wires into an input pin can break the antenna rule in the merged GDS while
# its own check passes. Every input gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core         [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master port_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr index
}
global_connect
detailed_placement
check_placement -verbose

# ---- global route ------------------------------------------------------------
# Crowding Metal2 slows detailed routing most, so the lower layers keep the
# larger share of their tracks free.
set_global_routing_layer_adjustment Metal2         0.65
set_global_routing_layer_adjustment Metal3         0.50
set_global_routing_layer_adjustment Metal4-Metal5  0.15

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# ---- repair on global routes -------------------------------------------------
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage groute

# ---- antennas ----------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# ---- fill --------------------------------------------------------------------
# Plain fillers only: the decap cells break Metal1 spacing (M1.b) in the kit's
# deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ---- detailed route ----------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Antenna faults left by the router get diodes, which need the fillers out of
# their way, and a second route.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna.rpt
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 7_route
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

# ---- extracted timing --------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $results/7_route.spef
read_corner_spef $results/7_route.spef
report_stage route
