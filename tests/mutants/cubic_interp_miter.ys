# ---------------------------------------------------------------------------
# cubic_interp_miter.ys   Interpolator miter as an AIGER model
# ---------------------------------------------------------------------------
read_slang -I . cubic_interp.sv lagrange_coef.sv cubic_interp_mutant.sv cubic_interp_miter.sv --top cubic_interp_miter
hierarchy -top cubic_interp_miter
proc
flatten
memory -nomap
memory_map
opt_clean

# The design's own assertions are left out, as the mutants are drawn
# without them; only the miter's assumptions and assertions remain.
chformal -remove c:u_original.* c:u_mutant.*

# ---- one clock, resets as logic ---------------------------------------------
# A register with a reset starts at zero, which the reset in the first cycle
# overwrites. A register of the mutant without one starts at any value.
setundef -init -zero t:$aldff t:$aldffe t:$adff t:$adffe
async2sync
formalff -clk2ff -ff2anyinit
chformal -assume -early
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -anyinit2ff
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map cubic_interp_miter.aim cubic_interp_miter.aig
