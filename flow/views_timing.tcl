# ============================================================================
# views_timing.tcl
# Hand-off views timed in a session of their own
# ============================================================================

foreach name {VIEWS_LIBERTY VIEWS_LEFS VIEWS_BLOCK_LEF VIEWS_NETLIST VIEWS_SDC VIEWS_SPEF
              VIEWS_REFERENCE VIEWS_MODE VIEWS_CORNER VIEWS_CLOCK VIEWS_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_timing: $name is not set"
    }
}
foreach file [concat $::env(VIEWS_LIBERTY) $::env(VIEWS_LEFS) \
                  $::env(VIEWS_BLOCK_LEF) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) \
                  $::env(VIEWS_REFERENCE)] {
    if {![file readable $file]} {
        error "views_timing: $file cannot be read"
    }
}

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_CLOCK)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEWS_BLOCK_LEF)
read_verilog $::env(VIEWS_NETLIST)
link_design antigua_rsmp

# The abstract must offer the netlist's ports, with the same directions
set abstract [[ord::get_db] findMaster antigua_rsmp]
if {$abstract eq "NULL"} {
    error "views_timing: $::env(VIEWS_BLOCK_LEF) has no macro antigua_rsmp"
}
set lef_pins {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set netlist_ports {}
foreach port [get_ports *] {
    dict set netlist_ports [get_full_name $port] [string tolower [get_property $port direction]]
}
set faults {}
dict for {name direction} $netlist_ports {
    if {![dict exists $lef_pins $name]} {
        lappend faults "$name is not in the abstract"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        lappend faults "$name is $direction in the netlist and [dict get $lef_pins $name] in the abstract"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $netlist_ports $name]} {
        lappend faults "$name is not in the netlist"
    }
}
if {[llength $faults]} {
    error "views_timing: [join [lrange $faults 0 9] {, }]"
}

# The views must give the same slack as the layout did in the same session
# to within rounding, since only the container differs.
set endpoint_tolerance 0.0005

# The constraints come first, so that the parasitics reach the loads they set
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# check_setup must find what it found with the block's own constraints on
# the layout, and every endpoint must keep its slack there. A lost or
# changed constraint shows here even off the worst path.
set reference {}
set channel [open $::env(VIEWS_REFERENCE) r]
while {[gets $channel line] >= 0} {
    lappend reference $line
}
close $channel

with_output_to_variable unchecked {check_setup -verbose}
set found [lmap line [split $unchecked \n] {
    if {![regexp {^(Warning: There|  )} $line]} continue
    list check $line
}]
set expected [lmap line $reference {
    if {[lindex $line 0] ne "check"} continue
    set line
}]
if {$found ne $expected} {
    error "views_timing: check_setup on $mode at $corner differs from the layout's:\n$unchecked"
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

set endpoints 0
set largest 0.0
set faults {}
foreach line $reference {
    lassign $line kind name setup_slack hold_slack
    if {$kind ne "endpoint"} continue
    incr endpoints
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend faults "$name is missing"
        continue
    }
    foreach expected_slack [list $setup_slack $hold_slack] side {max min} {
        set slack [get_property $pin slack_$side]
        if {$slack eq $expected_slack} continue
        if {![finite $expected_slack] || ![finite $slack]} {
            lappend faults "$name $side slack $slack, on the layout $expected_slack"
            continue
        }
        set difference [expr {abs($slack - $expected_slack)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > $endpoint_tolerance} {
            lappend faults "$name $side slack $slack, on the layout $expected_slack"
        }
    }
}
if {$endpoints == 0 || [llength $faults]} {
    error "views_timing: [llength $faults] endpoint slacks of $mode at $corner differ from the layout's: [join [lrange $faults 0 9] {; }]"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach {figure value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "views_timing: no $figure path is timed in $mode at $corner"
    }
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# Early and late arrival at a pin, of the rising (r) or falling (f) signal
# launched by the rising (^) or falling (v) edge of a clock, or nothing
proc arrival {clock pin {edge r} {clock_edge ^}} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    set head [regsub -all {[^A-Za-z0-9_ ]} "($clock $clock_edge)" {\\&}]
    if {![regexp -line "$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    set times [expr {$edge eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
    if {![string is double -strict [lindex $times 0]] || ![string is double -strict [lindex $times 1]]} {
        return ""
    }
    return $times
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Times are the mean of early and late, from the source clock's pin. Each
# out_ bit counts on both edges, against out_clk at its pin.
set period    [get_property [get_clocks $source] period]
set pin_times [arrival $source [get_ports $source]]
set out_times [arrival out_clk [get_ports out_clk]]
set out_falls [arrival out_clk [get_ports out_clk] f v]
if {$pin_times eq "" || $out_times eq "" || $out_falls eq ""} {
    error "views_timing: no arrival of $source at its pin or of out_clk at its port in $mode"
}
set insertion      [expr {[mean $out_times] - [mean $pin_times]}]
set fall_insertion [expr {[mean $out_falls] - $period / 2.0 - [mean $pin_times]}]

set changes {}
foreach port [get_ports {out_data[*] out_valid out_sweep_end}] {
    foreach edge {r f} {
        set times [arrival $source $port $edge]
        if {$times ne ""} {
            lappend changes [expr {[mean $times] - [mean $out_times]}]
        }
    }
}
if {[llength $changes] != 68} {
    error "views_timing: [llength $changes] of the 68 out_ edges have an arrival from $source in $mode"
}
set first_change [tcl::mathfunc::min {*}$changes]
set last_change  [tcl::mathfunc::max {*}$changes]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures [format "%-8s %-14s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %6d %7.4f" $mode $corner \
                 $setup $hold $insertion $fall_insertion $first_change $last_change \
                 [expr {$last_change - $first_change}] $endpoints $largest]
puts "views_timing: $figures"

set channel [open $::env(VIEWS_FIGURES) w]
puts $channel $figures
close $channel
