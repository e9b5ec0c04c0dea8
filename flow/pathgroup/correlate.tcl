# ---------------------------------------------------------------------------
# correlate.tcl   Flow slack at the sign-off's worst endpoints
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The session starts with the platform's wire values and changes to the
# sign-off's corners for the second extraction.
set rc_corners [corner_rc]
unset -nocomplain ::env(RC_CORNERS)
load_corners $::env(ROUTED_STAGE)
read_clocked_constraints

set endpoints {}
set channel [open $::env(ENDPOINTS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend endpoints [lindex [string trim $line] 0]
    }
}
close $channel

proc extracted_slacks {name} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::results/correlate_$name.spef
    read_corner_spef $::results/correlate_$name.spef
    set slacks [list [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
    foreach endpoint $::endpoints {
        lappend slacks [format %.4f [get_property [get_pins $endpoint] slack_max]]
    }
    return $slacks
}

# ---- platform wire values ------------------------------------------------------
set platform [extracted_slacks platform]

# ---- sign-off corners ----------------------------------------------------------
set ::env(RC_CORNERS) signoff
set_corner_rc
set signoff [extracted_slacks signoff]

set channel [open $::env(CORRELATION) w]
puts $channel "endpoint\tplatform\tsignoff_corners"
foreach endpoint [linsert $endpoints 0 worst] platform_slack $platform signoff_slack $signoff {
    puts $channel "$endpoint\t$platform_slack\t$signoff_slack"
}
close $channel
