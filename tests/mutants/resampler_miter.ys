# ---------------------------------------------------------------------------
# resampler_miter.ys   Miter of the resampler as an AIGER model
# ---------------------------------------------------------------------------
# The design's own assertions are left out, as the mutants are drawn without
# them; only the miter's assumption and assertion remain.
read_verilog -sv -noassert -noassume resampler.sv farrow.sv resampler_mutant.sv
read_verilog -sv -formal resampler_miter.sv
prep -top resampler_miter

# ---- one clock, resets as logic ---------------------------------------------
async2sync
chformal -assume -early
flatten
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff

# Every register has a reset and the first cycle is a reset cycle, so a zero
# start loses no state that the miter can reach.
setundef -init -zero
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map resampler_miter.aim resampler_miter.aig
