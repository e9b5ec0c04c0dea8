# ---------------------------------------------------------------------------
# timing.tcl   Extracted timing of the routed top in one mode
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set mode $::env(MODE)

set routed $::env(ROUTED_STAGE)
load_corners $routed
read_clocked_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $results/$routed.spef
}

set file $reports/timing_$mode.rpt
report_worst_slack -max -digits 3              > $file
report_worst_slack -min -digits 3              >> $file
report_tns -max -digits 3                       >> $file
report_tns -min -digits 3                       >> $file
report_arrivals $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
report_checks -path_delay min -corner slow -group_path_count 10 -format end >> $file
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $file
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/timing_${mode}_setup.rpt
report_checks -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 > $reports/timing_${mode}_hold.rpt
puts [exec cat $file]
