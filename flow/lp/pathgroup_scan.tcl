# ---------------------------------------------------------------------------
# pathgroup_scan.tcl   Scan flops in place of the partition's flops
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 1_floorplan

source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] scan_reset.tcl]

save_stage 2_scan
