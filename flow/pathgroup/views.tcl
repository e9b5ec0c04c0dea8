# ---------------------------------------------------------------------------
# views.tcl   Abstract and one corner's timing view of the partition
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]

set view $::env(VIEW)

set corner_libs [dict create \
    slow [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] \
    typ  [concat $::env(CELL_LIB_TYP)  $::env(MACRO_LIBS_TYP)] \
    fast [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]]

if {$view eq "abstract"} {
    # ---- abstract ------------------------------------------------------------
    read_db $results/$::env(ROUTED_STAGE).odb
    write_partition_abstract $results/$design.lef
} else {
    # ---- timing view ---------------------------------------------------------
    # One corner per session: with several loaded, every view takes the slow
    # corner's clock-to-output. TIMING_VIEW drops the input driving cells from
    # the constraints, which would otherwise be counted into every arc.
    foreach lib [dict get $corner_libs $view] {
        read_liberty $lib
    }
    read_db $results/$::env(ROUTED_STAGE).odb

    set ::env(TIMING_VIEW) 1
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/views_$view.spef
    if {[corner_rc]} {
        read_corner_spef $results/views_$view.spef $view
    } else {
        read_spef $results/views_$view.spef
    }

    write_timing_model -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
}
