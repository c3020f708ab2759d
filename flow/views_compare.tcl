# ============================================================================
# views_compare.tcl
# Read-back figures against the sign-off and each other
# ============================================================================

foreach name {VIEWS_SIGNOFF_RUN VIEWS_SIGNOFF_FIGURES VIEWS_TIMING_FIGURES VIEWS_MODEL_FIGURES VIEWS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_compare: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Tolerances
# ----------------------------------------------------------------------------

# The read-back runs in the layout tool, whose timer read the worst hold
# slack up to 3.3 ps above the sign-off's on the same views, where OpenSTA
# read them within 0.5 ps. A lost or changed constraint, other parasitics or
# another layout move it further.
set slack_tolerance_ps 5.0

# A model's arcs are tables over input slew and load, which gave the
# forwarded clock's figures within 2.3 ps of flat timing
set model_tolerance_ps 5.0

proc rows_of {files count} {
    set rows {}
    foreach file $files {
        set channel [open $file r]
        set row [string trim [read $channel]]
        close $channel
        if {[llength $row] != $count} {
            error "views_compare: $file holds [llength $row] fields, not $count"
        }
        foreach value [lrange $row 2 end] {
            if {![string is double -strict $value] && ![string is wordchar -strict $value]} {
                error "views_compare: $file holds $value"
            }
        }
        dict set rows "[lindex $row 0] [lindex $row 1]" $row
    }
    return $rows
}

set signoff {}
set channel [open $::env(VIEWS_SIGNOFF_FIGURES) r]
while {[gets $channel line] >= 0} {
    dict set signoff {*}$line
}
close $channel

set timing [rows_of $::env(VIEWS_TIMING_FIGURES) 11]
set models [rows_of $::env(VIEWS_MODEL_FIGURES) 12]
set faults {}

# ----------------------------------------------------------------------------
# Slack against the sign-off
# ----------------------------------------------------------------------------

set slack_rows {}
dict for {key row} $timing {
    lassign $row mode corner setup hold
    set line [list $mode $corner]
    foreach {side value} [list setup $setup hold $hold] {
        set figure ${side}_slack_${mode}_${corner}_ns
        if {![dict exists $signoff $figure]} {
            lappend faults "the sign-off report has no $figure"
            lappend line [format %.4f $value] - -
            continue
        }
        set reference [dict get $signoff $figure]
        set difference [expr {1000.0 * ($value - $reference)}]
        if {abs($difference) > $slack_tolerance_ps} {
            lappend faults [format "%s slack of %s at %s is %.4f ns, %.1f ps from the sign-off's %.4f ns" \
                                $side $mode $corner $value $difference $reference]
        }
        lappend line [format %.4f $value] [format %.4f $reference] [format %+.1f $difference]
    }
    lappend slack_rows $line
}

# ----------------------------------------------------------------------------
# Forwarded clock of the models against flat timing
# ----------------------------------------------------------------------------

set clock_rows {}
set labels {insertion "out_clk rise" fall "out_clk fall" first "first change" last "last change" window window}
dict for {key row} $timing {
    if {![dict exists $models $key]} {
        lappend faults "no model figures for $key"
        continue
    }
    set flat  [lrange $row 4 8]
    set model [lrange [dict get $models $key] 7 11]
    set line  [list {*}$key [lindex [dict get $models $key] 2]]
    foreach {name label} $labels flat_value $flat model_value $model {
        set difference [expr {1000.0 * ($model_value - $flat_value)}]
        if {abs($difference) > $model_tolerance_ps} {
            lappend faults [format "%s of %s from the model is %.4f ns, %.1f ps from flat timing" \
                                $label $key $model_value $difference]
        }
        lappend line $flat_value $model_value
    }
    lappend clock_rows $line
}

# ----------------------------------------------------------------------------
# Corner order of the models
# ----------------------------------------------------------------------------

# Each clock-to-output must shrink from one corner to the next faster one. A
# model that took another corner's delays breaks the order. The rows come
# from the slowest corner to the fastest in each mode.
set previous {}
dict for {key row} $models {
    lassign $row mode corner clock early late
    if {[dict exists $previous $mode]} {
        lassign [dict get $previous $mode] slower slower_early slower_late
        if {!($early < $slower_early && $late < $slower_late)} {
            lappend faults "$mode: clock-to-output at $corner ($early, $late ns) is not below $slower ($slower_early, $slower_late ns)"
        }
    }
    dict set previous $mode [list $corner $early $late]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $::env(VIEWS_REPORT) w]
puts $channel "Hand-off views of antigua_rsmp read back, against sign-off run $::env(VIEWS_SIGNOFF_RUN)"
puts $channel ""
puts $channel "Worst slack of the standalone SDC, netlist and SPEF with the kit's Liberty, in ns,"
puts $channel [format "and its difference from the sign-off in ps (tolerance %.1f ps)." $slack_tolerance_ps]
puts $channel ""
puts $channel [format "%-8s %-14s %9s %9s %7s %9s %9s %7s" Mode Corner Setup Sign-off Diff Hold Sign-off Diff]
foreach line $slack_rows {
    puts $channel [format "%-8s %-14s %9s %9s %7s %9s %9s %7s" {*}$line]
}
puts $channel ""
puts $channel "Endpoints of each read-back whose setup and hold slack equal the layout's,"
puts $channel "with the largest difference in ns."
puts $channel ""
dict for {key row} $timing {
    puts $channel [format "%-8s %-14s %6d %7.4f" {*}[lrange $row 0 1] {*}[lrange $row 9 10]]
}
puts $channel ""
puts $channel "Forwarded clock, flat and from the model's arcs, in ns from the source clock pin"
puts $channel "(out_clk rise and fall) and from the out_clk edge at its port (first and last out_"
puts $channel [format "change, and their window). SDC drivers and loads. Tolerance %.1f ps." $model_tolerance_ps]
puts $channel ""
puts $channel [format "%-8s %-14s %-9s %17s %17s %17s %17s %17s" Mode Corner Source \
                   "out_clk rise" "out_clk fall" "first change" "last change" window]
foreach line $clock_rows {
    set cells [lrange $line 0 2]
    foreach {flat model} [lrange $line 3 end] {
        lappend cells [format "%8.3f %8.3f" $flat $model]
    }
    puts $channel [format "%-8s %-14s %-9s %17s %17s %17s %17s %17s" {*}$cells]
}
puts $channel ""
puts $channel "Model read-back under an empty wrapper, in ns."
puts $channel ""
puts $channel [format "%-8s %-14s %-9s %7s %7s %7s %7s" Mode Corner Clock "Out min" "Out max" Setup Hold]
dict for {key row} $models {
    puts $channel [format "%-8s %-14s %-9s %7.3f %7.3f %7.3f %7.3f" {*}[lrange $row 0 6]]
}
puts $channel ""
if {[llength $faults]} {
    puts $channel "FAIL"
    puts $channel [join $faults \n]
} else {
    puts $channel "PASS: every mode and corner within tolerance"
}
close $channel

if {[llength $faults]} {
    puts stderr [join [lrange $faults 0 19] \n]
    exit 1
}
puts "views_compare: [dict size $timing] modes and corners within tolerance"
