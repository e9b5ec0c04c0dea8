# ---------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the channel across both levels
# ---------------------------------------------------------------------------

proc require_file {file what} {
    if {![file readable $file]} {
        error "missing $what: $file"
    }
}

# Slack in ns, or "none" where no constrained path exists.
proc slack_text {ns} {
    if {$ns eq "" || abs($ns) > 1e6} {
        return none
    }
    format %.3f $ns
}

proc by_slack {a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

proc worst_of {path_ends} {
    if {![llength $path_ends]} {
        return ""
    }
    get_property [lindex [lsort -command by_slack $path_ends] 0] slack
}

proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $result
    }
    return $text
}

proc figure {args} {
    puts $::report [join $args "  "]
    flush $::report
}

proc section {title} {
    puts $::report "# ---- $title"
    flush $::report
}

# Full path reports go to the report file through the timer's own writer.
proc report_paths {path_ends} {
    if {![llength $path_ends]} {
        puts $::report "No paths found."
        return
    }
    close $::report
    sta::redirect_file_append_begin $::report_file
    set failed [catch {sta::report_path_ends $path_ends} result]
    sta::redirect_file_end
    set ::report [open $::report_file a]
    if {$failed} {
        error $result
    }
}

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set role       $::env(FLAT_ROLE)
set top        $::env(FLAT_TOP)
set sdc        $::env(FLAT_SDC)
set libraries  $::env(FLAT_LIBS)
set netlists   $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
set floorplan  $::env(FLAT_FLOORPLAN)

set report_file $::env(FLAT_REPORT)
set report [open $report_file w]

# ---- libraries and netlists ------------------------------------------------
define_corners $corner
foreach library $libraries {
    require_file $library liberty
    read_liberty $library
}
foreach netlist $netlists {
    require_file $netlist netlist
    read_verilog $netlist
}
link_design $top

figure mode   $mode
figure corner $corner
figure role   $role
foreach library $libraries {
    figure liberty $library
}
foreach netlist $netlists {
    figure netlist $netlist
}

# ---- parasitics ------------------------------------------------------------
# FLAT_SPEFS pairs a module with its SPEF. The top's nets are read at the top
# and then each block's at every instance of it, in that order, so that a net
# crossing a block boundary is joined through the block's hierarchical pins.
proc read_parasitics {pairs} {
    set read {}
    foreach {module spef} $pairs {
        require_file $spef "parasitics of $module"
        if {$module eq $::top} {
            read_spef $spef
            lappend read $::top $spef
            continue
        }
        set instances [get_cells -quiet -filter "ref_name == $module" *]
        if {![llength $instances]} {
            error "no instance of $module in $::top"
        }
        foreach instance $instances {
            read_spef -path [get_full_name $instance] $spef
            lappend read [get_full_name $instance] $spef
        }
    }
    if {[lsearch -exact $read $::top] < 0} {
        error "no parasitics for the top $::top"
    }
    return $read
}

foreach {instance spef} [read_parasitics $parasitics] {
    figure spef $instance $spef
}

# ---- constraints -----------------------------------------------------------
# The constraints read their mode and corner as they do at sign-off. Clocks are
# propagated, and the port budgets count from the built tree.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::env($name) $value
    set ::$name $value
}
set ::clock_tree_built 1
require_file $sdc constraints
source $sdc
set_propagated_clock [all_clocks]

# A period other than the constraints' own, for trials of a faster clock.
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
    foreach clock [all_clocks] {
        set source [lindex [get_property $clock sources] 0]
        create_clock -name [get_name $clock] -period $::env(FLAT_PERIOD) $source
    }
    set_propagated_clock [all_clocks]
}
figure sdc $sdc
foreach clock [all_clocks] {
    figure period_ns [get_name $clock] [format %.3f [get_property $clock period]]
}

# The constraints set port loads after the parasitics were read, and those
# loads are timed only once the nets are read again. The top's SPEF alone
# would cut the boundary nets off from their block sides, so all are read.
read_parasitics $parasitics

# ---- annotation ------------------------------------------------------------
# A driver without loads (the 2P memories' unused read port) has no wires to
# extract. Every other driver listed here is on a net the SPEF missed.
proc load_count {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

set unannotated {}
set unloaded 0
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set pin  [get_pins -quiet $name]
    if {[llength $pin] == 1 && [load_count $pin] == 0} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
figure unloaded_drivers    $unloaded
figure unannotated_nets    [llength $unannotated]
foreach name $unannotated {
    figure unannotated $name
}

# ---- design slack ----------------------------------------------------------
figure setup_slack_ns [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ns   [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_slack_ns  [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ns    [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ---- DAC macro data pins ---------------------------------------------------
# Every input of the macro other than its clock is checked against the macro's
# own setup and hold arcs. The timer frees a list of paths at its next search,
# so each list is used before the next one is asked for.
proc worst_slack {side args} {
    worst_of [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
}

set dac_data {}
foreach pin [get_pins -filter "direction == input" u_dac/*] {
    if {[sta::is_clock $pin]} {
        continue
    }
    lappend dac_data $pin
    figure dac_pin [get_full_name $pin] \
        [slack_text [worst_slack max -to $pin]] [slack_text [worst_slack min -to $pin]]
}
if {![llength $dac_data]} {
    error "no data pins found on u_dac"
}

# ---- clock arrivals ---------------------------------------------------------
# Latest arrival of the clock's rising edge at each partition's clock pin (at
# the loads of its clock net inside the partition, which sit at the pin), at
# its registers, at the DAC row's registers and at the macro's clock pin.
proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc arrival_figures {group pins} {
    if {![llength $pins]} {
        error "no clock pins in $group"
    }
    set times [lsort -real [lmap pin $pins {rise_arrival $pin}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure clock_arrival $group [llength $times] \
        [format %.3f [lindex $times 0]] [format %.3f $mean] [format %.3f [lindex $times end]]
}

set register_clock_pins [all_registers -edge_triggered -clock_pins]

proc register_clocks {pattern} {
    set found {}
    foreach pin $::register_clock_pins {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

set blocks [lsort [lmap cell [get_cells -filter "ref_name == pathgroup" *] {get_full_name $cell}]]
foreach block $blocks {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $block/clk] -filter "direction == input"] {
        if {[string first / [get_full_name $pin]] > 0 && [get_property $pin is_hierarchical] == 0} {
            lappend entry $pin
        }
    }
    arrival_figures $block/clk $entry
    arrival_figures $block/registers [register_clocks $block/*/CLK]
}
if {$floorplan eq "north"} {
    set bottom_row {u_link_rx.* u_rst_sync.* u_status_output.*}
    set bottom_clocks {}
    set north_clocks  {}
    foreach pin $register_clock_pins {
        set name [get_full_name $pin]
        if {[string match {u_pg[0-9]/*} $name]} {
            continue
        }
        set in_bottom 0
        foreach pattern $bottom_row {
            if {[string match $pattern $name]} {
                set in_bottom 1
            }
        }
        if {$in_bottom} {
            lappend bottom_clocks $pin
        } else {
            lappend north_clocks $pin
        }
    }
    arrival_figures bottom_row/registers $bottom_clocks
    arrival_figures north_region/registers $north_clocks
} else {
    arrival_figures dac_row/registers [concat [register_clocks u_path_sum.*/CLK] [register_clocks u_dac_if.*/CLK]]
}
arrival_figures u_dac/CLK [get_pins u_dac/CLK]

# ---- hops between levels ---------------------------------------------------
# A hop is every path into a group of pins, and the worst of them must start
# in the named source. A second -through on the driving block's pins is no use:
# the timer matches both on the same wire, and then finds no path at all.
# A hop with no path is given no figure and fails the run.
set worst_hop(max) {}
set worst_hop(min) {}

proc hop {from to source args} {
    set slacks {}
    foreach side {max min} {
        set path_ends [lsort -command by_slack \
            [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]]
        if {![llength $path_ends]} {
            lappend slacks none
            continue
        }
        set path_end [lindex $path_ends 0]
        set start [get_full_name [get_property $path_end startpoint]]
        if {![string match $source $start]} {
            error "hop $from -> $to: the worst $side path starts at $start"
        }
        set slack [get_property $path_end slack]
        lappend slacks [slack_text $slack]
        lassign $::worst_hop($side) worst
        if {$worst eq "" || $slack < $worst} {
            set ::worst_hop($side) [list $slack $args]
        }
    }
    figure hop $from $to {*}$slacks
}

proc pins {pattern} {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
        error "no pins match $pattern"
    }
    return $found
}

if {$floorplan ne "north"} {
    foreach lower [lrange $blocks 0 end-1] upper [lrange $blocks 1 end] {
        foreach {out in} {bc_out bc_in rs_out rs_in pg_id_out pg_id_in} {
            hop $lower/$out $upper/$in $lower/* -through [pins $upper/${in}*]
        }
        hop $upper/sd_out $lower/sd_in $upper/* -through [pins $lower/sd_in_*]
    }
    set first [lindex $blocks 0]
    set last  [lindex $blocks end]
    hop u_resampler $first/bc_in u_resampler.* \
        -through [concat [pins $first/bc_in_i*] [pins $first/bc_in_q*] [pins $first/bc_in_valid]]
    hop u_pkt_decoder $first/bc_in_cfg u_pkt_decoder.* -through [pins $first/bc_in_cfg_*]
    hop $last/rs_out u_path_sum $last/* -through [pins $last/rs_out_*] -to [pins u_path_sum.*/D]
}

# ---- one-hop lanes -----------------------------------------------------------
# In the north floorplan every lane passes the partitions without a register,
# so each lane is timed from its launch register to its capture register and
# reported by name. A partition's own result leaves on its slot-0 pins only,
# and its broadcast register is any of its registers behind its bc_in pins.
# The worst path of each lane must start in the named launch registers.
proc lane {name from to sources args} {
    set slacks {}
    foreach side {max min} {
        set path_ends [lsort -command by_slack \
            [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]]
        if {![llength $path_ends]} {
            lappend slacks none
            continue
        }
        set path_end [lindex $path_ends 0]
        set start [get_full_name [get_property $path_end startpoint]]
        set known 0
        foreach source $sources {
            if {[string match $source $start]} {
                set known 1
            }
        }
        if {!$known} {
            error "lane $name $from -> $to: the worst $side path starts at $start"
        }
        set slack [get_property $path_end slack]
        lappend slacks [slack_text $slack]
        lassign $::worst_hop($side) worst
        if {$worst eq "" || $slack < $worst} {
            set ::worst_hop($side) [list $slack $args]
        }
    }
    figure lane $name $from $to {*}$slacks
}

proc data_pins {prefix} {
    set found {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[string match $prefix [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "no register data pins match $prefix"
    }
    return $found
}

proc slot_zero {block} {
    set width [expr {[llength [pins $block/rs_out_i*]] / 4}]
    set found [pins $block/rs_out_valid\[0\]]
    foreach bus {rs_out_i rs_out_q} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend found [get_pins $block/$bus\[$bit\]]
        }
    }
    return $found
}

if {$floorplan eq "north"} {
    set broadcast_sources {u_resampler.* u_pkt_decoder.*}
    foreach block $blocks {
        lane broadcast north_region $block/bc_in $broadcast_sources \
            -through [pins $block/bc_in_*] -to [data_pins $block/*]
    }
    foreach block $blocks {
        lane result $block/rs_out u_result_register $block/* \
            -through [slot_zero $block] -to [data_pins u_result_register.*]
    }
    lane link u_link_rx u_link_register u_link_rx.* \
        -through [pins [lindex $blocks 0]/link_in_*] -to [data_pins u_link_register.*]
    lane status u_status_source u_status_output u_status_source.* \
        -through [pins [lindex $blocks end]/sd_in_*] -to [data_pins u_status_output.*]
}

# ---- paths -----------------------------------------------------------------
# The report format is set once for every list of paths below.
set format_options {-format full_clock_expanded -digits 3 -fields {cap slew fanout}}
sta::parse_report_path_options report_checks format_options full 0

proc report_worst {count side args} {
    set path_ends [find_timing_paths -path_delay $side {*}$args -group_path_count $count -endpoint_path_count 1]
    report_paths [lrange [lsort -command by_slack $path_ends] 0 [expr {$count - 1}]]
}

section "setup, five worst"
report_worst 5 max
section "hold, five worst"
report_worst 5 min

section "DAC data pins, worst setup"
report_worst 1 max -to $dac_data
section "DAC data pins, worst hold"
report_worst 1 min -to $dac_data

set crossing [expr {$floorplan eq "north" ? "lanes" : "hops"}]
section "$crossing, worst setup"
report_worst 1 max {*}[lindex $worst_hop(max) 1]
section "$crossing, worst hold"
report_worst 1 min {*}[lindex $worst_hop(min) 1]

section end
close $report
