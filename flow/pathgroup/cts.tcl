# ---------------------------------------------------------------------------
# cts.tcl   Clock tree, timing repair at both corners, legalization
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)

load_corners 5_place
read_constraints

# ---- port buffers ------------------------------------------------------------
# Each switching port gets a buffer beside its pin, so that the level above
# sees one known load and drive there. The lanes' long wires from registers
# to the top edge reached a slew of 1.3 ns at the pins without them.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports passes over scan_en, which the functional constraints hold by
# case analysis, so its buffer is put in by name beside the pin.
set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set core     [$block getCoreArea]
set scan_pin [[$block findBTerm scan_en] getBBox]
set scan_x   [expr {[$scan_pin xMin] / double($dbu)}]
set scan_y   [expr {min(max([$scan_pin yMin], [$core yMin]), [$core yMax] - 4 * $dbu) / double($dbu)}]
insert_buffer -net scan_en -buffer_cell sg13g2_buf_8 -location [list $scan_x $scan_y] \
    -buffer_name scan_en_port -net_name scan_en_port

# Sign-off reads wire capacitance up to 12% above these estimates, so the
# limits keep a margin beyond that.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# ---- clock tree --------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock too, so no leaf buffer drives
# more than eight sinks. A fixed distance between root buffers is left out:
# at 160 um it strung single-fanout chains and doubled the insertion delay.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list                      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf                      sg13g2_buf_16 \
    -sink_clustering_size          8 \
    -sink_clustering_max_diameter  120 \
    {*}$::tree_options

# ---- timing repair -----------------------------------------------------------
read_clocked_constraints
estimate_parasitics -placement
report_stage cts_built

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  0.05
detailed_placement
check_placement -verbose

# ---- results -----------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
save_stage 6_cts
