# ---------------------------------------------------------------------------
# pathgroup_miter.ys   North partition miter with one clock and cut macros
# ---------------------------------------------------------------------------
read_slang -I . formal_cells.sv londrina_pkg.sv clock_gate.sv rst_sync.sv sram_1p_256x16.sv sram_1p_256x32.sv sram_1p_256x64.sv sram_2p_256x32.sv cmul.sv cubic_interp.sv delay_line.sv lagrange_coef.sv pathgroup.sv poly_upsampler.sv pathgroup_mutant.sv lane_rules.sv pathgroup_miter.sv --top pathgroup_miter
hierarchy -top pathgroup_miter
proc
flatten
memory -nomap
memory_map
opt_clean

# the design's own assertions are left out, as the mutants are drawn without them
chformal -remove c:u_original.* c:u_mutant.*

# ---- clock gates ------------------------------------------------------------
# Each gated register takes the gate's enable on the free clock.
formalff -declockgate
select -assert-none w:*.gated_clk %co1:+[CLK] t:$*dff* %i

# ---- macros -----------------------------------------------------------------
# The miter checks that both copies drive the same macro pins, so the
# mutant's macros are removed and it reads the original's, whose outputs
# are free in every cycle.
cd pathgroup_miter
delete c:u_mutant.* t:RM_* %i
connect -set u_mutant.u_upsampler.g_traj_64.u_traj_mem.rd_data u_original.u_upsampler.g_traj_64.u_traj_mem.rd_data
connect -set u_mutant.u_upsampler.u_coef_mem.rd_data u_original.u_upsampler.u_coef_mem.rd_data
connect -set u_mutant.g_path[0].u_delay_line.u_mem.rd_data u_original.g_path[0].u_delay_line.u_mem.rd_data
connect -set u_mutant.g_path[1].u_delay_line.u_mem.rd_data u_original.g_path[1].u_delay_line.u_mem.rd_data
cd
cutpoint -blackbox
opt_clean

# ---- one clock, resets as logic ---------------------------------------------
async2sync
formalff -clk2ff -ff2anyinit

# The gate's latch is open while clk is low, which is the value that every
# step of the model stands for. No register uses clk after this.
cd pathgroup_miter
delete -port clk
connect -set clk 1'0
cd
select -assert-none t:$dlatch
opt_clean
setattr -unset replaced_by_gclk w:*
check -assert
write_rtlil pathgroup_miter.il
