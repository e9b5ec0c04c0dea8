# ---------------------------------------------------------------------------
# scan_reset.tcl   Reset registers back to plain flops
# ---------------------------------------------------------------------------
# Sourced after the scan swap. The swap keeps a flop plain only where its
# output reaches a reset pin directly. Here the clock gates take the reset
# into their enables, so synthesis buffers the reset register's output, and
# the swap made it a scan flop, which would reset the chains while they
# shift. Every scan flop whose output reaches a reset pin through buffers or
# inverters is therefore made a plain flop again.
proc reaches_reset {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                return 1
            }
            set load [$iterm getInst]
            if {[string match {sg13g2_buf_*} [[$load getMaster] getName]]
                || [string match {sg13g2_inv_*} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set restored {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbp* $master] || ![reaches_reset $inst]} {
        continue
    }
    set plain [[ord::get_db] findMaster [string map {sg13g2_sd sg13g2_d} $master]]
    set name  [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && $pin ni {SCD SCE}} {
            lappend connections $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [ord::get_db_block] $plain $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    lappend restored $name
}

set report [open $::reports/scan_swap.rpt a]
puts $report [format "%-24s %8d" "reset flops made plain" [llength $restored]]
foreach name $restored {
    puts $report "  $name"
}
close $report
puts "scan swap: [llength $restored] reset flops made plain again"
