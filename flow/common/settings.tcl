# ---------------------------------------------------------------------------
# settings.tcl   Views, layers, tracks and wire values for every stage
# ---------------------------------------------------------------------------
set design   $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $results/reports
file mkdir $reports

set_thread_count 8

# ---- kit views ---------------------------------------------------------------
set tech_lef     $::env(TECH_LEF)
set cell_lef     $::env(CELL_LEF)
set macro_lefs   $::env(MACRO_LEFS)
set slow_libs    [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# ---- routing layers ----------------------------------------------------------
# A partition routes signals on Metal1 to Metal5; its grid uses Metal5 and
# TopMetal1, and the level above it owns TopMetal2.
set signal_layers  Metal1-Metal5
set pin_layers     {Metal2 Metal4}

# ---- partition grid ----------------------------------------------------------
# TopMetal1 stripes of the partition, VDD and VSS alternating at half the
# pitch. The floorplan puts the clock and reset pins under one of the gaps.
set grid_stripe_width   3.6
set grid_stripe_pitch   75.6
set grid_stripe_offset  18.0

# The abstract writer bloats and merges each layer's shapes, which on
# TopMetal1 joins the stripes' via pads into obstructions across the gaps
# between the stripes, where the level above runs its clock and reset nets.
# The abstract's TopMetal1 obstruction is therefore replaced by the stripes
# as drawn, which hold every TopMetal1 shape of the partition.
proc write_partition_abstract {file} {
    set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
    set dbu [[ord::get_db_block] getDefUnits]
    set stripes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] == $top_metal1} {
                    lappend stripes [format "     RECT  %g %g %g %g ;" {*}[lmap value \
                        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {expr {$value / double($dbu)}}]]
                }
            }
        }
    }
    write_abstract_lef $file

    set channel [open $file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^  (OBS|PIN|END)\M} $line -> section]} {
            set layer ""
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            if {$section eq "OBS" && $layer eq "TopMetal1"} {
                lappend output $line {*}$stripes
                continue
            }
        } elseif {$section eq "OBS" && $layer eq "TopMetal1" && [regexp {^\s+RECT } $line]} {
            continue
        }
        lappend output $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
}

# The kit's tracks miss the cell grid: vertical tracks follow the 0.48 um
# site and horizontal ones a ninth of the 3.78 um row.
proc make_partition_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ---- constraints -------------------------------------------------------------
# A constraint whose object list matches nothing stops the stage, since it
# would otherwise leave paths silently untimed.
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $messages]
    if {$unmatched} {
        error "constraints: $unmatched commands match nothing in $::env(SDC_FILE)"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[corner_rc]} {
        set_corner_rc
    }
}

# ---- wire values of the corners ------------------------------------------------
# The sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give (maximum RC) and the fast corner with 12% less. Its
# cuts keep the technology LEF's resistance, where the platform's wire values
# give Via1 to Via4 2 ohm and TopVia1 0.4 ohm, a tenth of the LEF's, and write
# them into the database. Builds that set RC_CORNERS=signoff give the flow's
# extractions, and the repairs on them, the same values; the others keep the
# platform's, unchanged. Estimates keep the layout tool's own model: scaled
# layer values in its place read global routes 0.5 ns worse and drove the
# repairs past the partition's utilization.
set rc_scales [dict create slow 1.12 fast 0.88 typ 1.0 default 1.12]

proc corner_rc {} {
    expr {[info exists ::env(RC_CORNERS)] && $::env(RC_CORNERS) eq "signoff"}
}

proc set_corner_rc {} {
    set channel [open $::env(TECH_LEF)]
    set lef [split [read $channel] "\n"]
    close $channel
    set layer ""
    set type ""
    foreach line $lef {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            set cut [[ord::get_db_tech] findLayer $layer]
            if {abs([$cut getResistance] - $ohms) > 1e-6} {
                set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            }
            if {abs([$cut getResistance] - $ohms) > 1e-6} {
                error "cut resistance of $layer is [$cut getResistance] ohm, not the LEF's $ohms"
            }
        }
    }
}

# Reads an extraction into each corner of the session, at the corner's scale
# where RC_CORNERS=signoff is set.
proc read_corner_spef {spef {scale_name ""}} {
    foreach corner [sta::corners] {
        set name [$corner name]
        if {![corner_rc]} {
            read_spef -corner $name $spef
            continue
        }
        set scale [dict get $::rc_scales [expr {$scale_name eq "" ? $name : $scale_name}]]
        set scaled [file rootname $spef]_$name.spef
        set input  [open $spef]
        set output [open $scaled w]
        set unit_seen 0
        while {[gets $input line] >= 0} {
            if {!$unit_seen && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set unit_seen 1
            }
            puts $output $line
        }
        close $input
        close $output
        if {!$unit_seen} {
            error "$spef has no C_UNIT line"
        }
        read_spef -corner $name $scaled
    }
}

# ---- checkpoints -------------------------------------------------------------
proc load_stage {name} {
    read_db $::results/$name.odb
    read_libraries
    read_constraints
    set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}
