# ---------------------------------------------------------------------------
# pathgroup_north_func.sdc   Feedthrough partition constraints, functional mode
# ---------------------------------------------------------------------------

# ---- clock ------------------------------------------------------------------
create_clock -name clk -period 7.272 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---- on-chip variation ------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- mode -------------------------------------------------------------------
# Scan and test are off in the functional mode, so every scan mux and clock
# gate test enable is held in its functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---- drivers and loads ------------------------------------------------------
# Timing views are written without the driving cell, which would otherwise be
# counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ---- port budgets -----------------------------------------------------------
# Every lane crosses the partition without a register and is one clock hop
# from end to end, so the budgets follow the lane, not the partition edge.
# One set holds at all four placements: a lane input that feeds a register
# takes its latest arrival (after three feedthroughs) for setup and its
# earliest for hold, and each feedthrough arc is held under 1.00 ns by the
# output delay that the lane's input delay leaves. The arcs need no minimum
# of their own: the input link, launched from the bottom row and captured in
# the north region, whose clock is the later, gets its hold delay at the top,
# in front of the link register. The derivation is in the specification's
# section on the north derivative.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and status from the north region downward, and the position
set_input_delay  {*}$outside -max 4.80  [get_ports {bc_in_* sd_in_* pg_id_in*}]
set_input_delay  {*}$outside -min 0.0   [get_ports {bc_in_* sd_in_* pg_id_in*}]
set_output_delay {*}$outside -max 1.25  [get_ports {bc_out_* sd_out_* pg_id_out*}]
set_output_delay {*}$outside -min 0.0   [get_ports {bc_out_* sd_out_* pg_id_out*}]

# input link, from the bottom row up to the north region
set_input_delay  {*}$outside -max 4.30  [get_ports link_in_*]
set_input_delay  {*}$outside -min 0.10  [get_ports link_in_*]
set_output_delay {*}$outside -max 1.75  [get_ports link_out_*]
set_output_delay {*}$outside -min -0.10 [get_ports link_out_*]

# results: slot 0 holds this partition's own registered results and slots 1
# to 3 pass the partitions below through
set slot_width [expr {[llength [get_ports rs_out_i*]] / 4}]
set own_results [get_ports {rs_out_valid[0]}]
set passed_results [get_ports {rs_out_valid[1] rs_out_valid[2] rs_out_valid[3]}]
foreach lane {rs_out_i rs_out_q} {
  for {set bit 0} {$bit < 4 * $slot_width} {incr bit} {
    if {$bit < $slot_width} {
      lappend own_results [get_ports "$lane\[$bit\]"]
    } else {
      lappend passed_results [get_ports "$lane\[$bit\]"]
    }
  }
}
set_input_delay  {*}$outside -max 5.55  [get_ports rs_in_*]
set_input_delay  {*}$outside -min 0.50  [get_ports rs_in_*]
set_output_delay {*}$outside -max 0.50  $passed_results
set_output_delay {*}$outside -min -0.50 $passed_results

# The north region's tree is clocked up to 0.5 ns after the partitions, so
# the own results leave no earlier than that for its register's hold.
set_output_delay {*}$outside -max 3.80  $own_results
set_output_delay {*}$outside -min -0.50 $own_results

# reset, from the top's reset register
set_input_delay  {*}$outside -max 4.5   [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0   [get_ports rst_n]

# scan chains
set_input_delay  {*}$outside -max 4.5   [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0   [get_ports scan_in*]
set_output_delay {*}$outside -max 4.5   [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0   [get_ports scan_out*]
