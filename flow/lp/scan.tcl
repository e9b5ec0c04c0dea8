# ---------------------------------------------------------------------------
# scan.tcl   Scan flops in place of the low-power top's flops
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]

load_stage 2_pins

source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] scan_reset.tcl]

save_stage 3_scan
