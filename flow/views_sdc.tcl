# ============================================================================
# views_sdc.tcl
# Standalone constraints of one mode at one corner
# ============================================================================

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# ----------------------------------------------------------------------------
# Exception comments
# ----------------------------------------------------------------------------

# Each exception, derate and clock is recorded with the comment above it in
# its own file, so that the comment can be set above the same constraint
# once write_sdc has merged and reordered them.
set exception_commands {
    set_case_analysis set_false_path set_max_delay set_min_delay
    set_multicycle_path set_disable_timing set_clock_groups
}
set noted_commands [concat $exception_commands set_timing_derate create_clock create_generated_clock]
set notes {}
set source_lines {}

proc comment_above {file line command paragraph} {
    global source_lines
    if {![dict exists $source_lines $file]} {
        set channel [open $file r]
        dict set source_lines $file [split [read $channel] \n]
        close $channel
    }
    set lines [dict get $source_lines $file]

    # A row of the same command, and the variables that it takes, may share
    # the comment above its first line
    set index [expr {$line - 2}]
    while {$paragraph && $index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {[lindex [split $text] 0] ni [list $command set]} break
        incr index -1
    }
    set comment {}
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {[string index $text 0] ne "#" || [regexp {^#\s*-+$} $text]} break
        set comment [linsert $comment 0 [string trim [string range $text 1 end]]]
        incr index -1
    }
    return $comment
}

# Objects are named as in write_sdc's output: clock:NAME, port:NAME, pin:NAME
# and so on. Those of the session are handles, those read back are already
# named in lists of lists.
proc session_names {value} {
    set names {}
    foreach element $value {
        if {[sta::is_object $element]} {
            set kind [dict get {Clock clock Port port Pin pin Instance cell Net net LibertyCell lib_cell} \
                          [sta::object_type $element]]
            set name [expr {$kind in {clock lib_cell} ? [get_name $element] : [get_full_name $element]}]
            lappend names "$kind:[string map {\\ {}} $name]"
        } else {
            lappend names "text:$element"
        }
    }
    return $names
}

proc written_names {value} {
    set names {}
    foreach element $value {
        if {[llength $element] == 1 && [lindex $element 0] eq $element} {
            lappend names $element
        } else {
            lappend names {*}[written_names $element]
        }
    }
    return $names
}

# A derate covers its kinds of delay on its objects. Without a kind it
# covers cell and net delays, or the cell delays of its objects.
proc derate_shape {arguments namer} {
    set flags {}
    set kinds {}
    set values {}
    set objects {}
    foreach argument $arguments {
        if {$argument in {-cell_delay -net_delay -cell_check}} {
            lappend kinds [string range $argument 1 end]
        } elseif {[string is double -strict $argument]} {
            lappend values [format %.6g $argument]
        } elseif {[string index $argument 0] eq "-"} {
            lappend flags $argument
        } else {
            foreach name [$namer $argument] {
                lappend objects [regsub {^lib_cell:.*/} $name lib_cell:]
            }
        }
    }
    if {![llength $kinds]} {
        set kinds [expr {[llength $objects] ? "cell_delay" : "cell_delay net_delay"}]
    }
    if {![llength $objects]} {
        set objects {*}
    }
    set cover {}
    foreach kind $kinds {
        foreach object $objects {
            lappend cover "$kind|*|$object"
        }
    }
    return [list [list set_timing_derate [lsort $flags] $values {}] $cover]
}

# A constraint as a key of command, flags and values, and the combinations of
# start, end and object that it covers
proc constraint_shape {command arguments namer} {
    if {$command eq "set_timing_derate"} {
        return [derate_shape $arguments $namer]
    }
    set clock_command [expr {$command in {create_clock create_generated_clock}}]
    set flags {}
    set values {}
    set objects {}
    set from {*}
    set to {*}
    set through {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge side]} {
            incr index
            set names [lsort [$namer [lindex $arguments $index]]]
            switch $side {
                from    { set from $names }
                to      { set to $names }
                through { lappend through $names }
            }
            lappend flags $edge$side
        } elseif {$argument in {-name -source -master_clock -comment}} {
            incr index
            if {$argument eq "-name"} {
                lappend objects "clock:[lindex $arguments $index]"
            }
        } elseif {$clock_command} {
            continue
        } elseif {[string index $argument 0] eq "-" && ![string is double -strict $argument]} {
            lappend flags $argument
        } elseif {[string is double -strict $argument]} {
            lappend values [format %.6g $argument]
        } else {
            lappend objects {*}[$namer $argument]
        }
    }
    if {![llength $objects]} {
        set objects {*}
    }
    set cover {}
    foreach start $from {
        foreach end $to {
            foreach object $objects {
                lappend cover "$start|$end|$object"
            }
        }
    }
    return [list [list $command [lsort $flags] $values $through] $cover]
}

foreach command $noted_commands {
    rename $command views_real_$command
    proc $command {args} [format {
        set frame [info frame -1]
        if {[dict exists $frame file] && [dict exists $frame line]} {
            set comment [comment_above [dict get $frame file] [dict get $frame line] %1$s %2$d]
            set place "[file tail [dict get $frame file]]:[dict get $frame line]"
        } else {
            set comment {}
            set place "an unknown line"
        }
        lappend ::notes [list {*}[constraint_shape %1$s $args session_names] $comment $place]
        uplevel 1 [list views_real_%1$s {*}$args]
    } $command [expr {$command ni {create_clock create_generated_clock}}]]
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The SDC is sourced as the sign-off sources it, with the tree built, so that
# each port delay takes the register nearest the mean arrival at this corner
# as its reference pin.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

foreach command $noted_commands {
    rename $command {}
    rename views_real_$command $command
}

read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set raw_file $output.raw
write_sdc -digits 6 $raw_file

# The check_setup findings and the slack of every endpoint are kept for the
# read-back of the standalone file, which must give the same.
with_output_to_variable unchecked {check_setup -verbose}
set channel [open $::env(VIEWS_REFERENCE) w]
foreach line [split $unchecked \n] {
    if {[regexp {^(Warning: There|  )} $line]} {
        puts $channel [list check $line]
    }
}
foreach pin [sta::endpoints] {
    puts $channel [list endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $channel

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

# The written file is read back command by command in an interpreter whose
# SDC commands only record their arguments, with objects named as above.
set reader [interp create]
$reader eval {
    set recorded {}
    foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net get_lib_cells lib_cell} {
        proc $command {args} [format {
            set names {}
            foreach name [lindex $args end] { lappend names "%s:$name" }
            return $names
        } $kind]
    }
    proc current_design {args} {
        return design
    }
    proc unknown {command args} {
        lappend ::recorded [list $command $args]
    }
}

set channel [open $raw_file r]
set raw_lines [split [string trimright [read $channel] \n] \n]
close $channel

set commands {}
set text ""
for {set number 0} {$number < [llength $raw_lines]} {incr number} {
    set line [lindex $raw_lines $number]
    if {$text eq ""} {
        set first $number
    }
    append text $line \n
    if {![info complete $text] || [string index [string trimright $line] end] eq "\\"} continue
    $reader eval {set recorded {}}
    $reader eval $text
    foreach entry [$reader eval {set recorded}] {
        lappend commands [list $first $number {*}$entry]
    }
    set text ""
}
interp delete $reader

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

# Each written exception or clock must be made up of recorded ones, whose
# comments it takes, and every recorded one must be written in full.
set faults {}
set comments {}
set order {}
set written {}
foreach entry $commands {
    lassign $entry first last command arguments
    if {$command ni $noted_commands} continue
    lassign [constraint_shape $command $arguments written_names] key cover
    set covered {}
    set lines {}
    set earliest {}
    set places {}
    for {set index 0} {$index < [llength $notes]} {incr index} {
        lassign [lindex $notes $index] note_key note_cover comment place
        if {$note_key ne $key} continue
        set common [lmap item $note_cover {
            if {$item ni $cover} continue
            set item
        }]
        if {![llength $common]} continue
        foreach item $common {
            dict set written $index $item 1
        }
        lappend covered {*}$common
        foreach comment_line $comment {
            if {$comment_line ni $lines} {
                lappend lines $comment_line
            }
        }
        lappend earliest [lindex [split $place :] end]
        lappend places $place
    }
    set extra [lmap item $cover {
        if {$item in $covered} continue
        set item
    }]
    if {[llength $extra]} {
        lappend faults "written $command at line [expr {$first + 1}] covers [lindex $extra 0], which the mode did not set"
    }
    if {$command in $exception_commands && ![llength $lines]} {
        lappend faults "no comment for $command of [join $places {, }]"
    }
    dict set comments $first $lines
    dict set order $first [tcl::mathfunc::min {*}[lmap number $earliest {
        if {![string is integer -strict $number]} continue
        set number
    }] 1000000]
}
for {set index 0} {$index < [llength $notes]} {incr index} {
    lassign [lindex $notes $index] key cover comment place
    foreach item $cover {
        if {![dict exists $written $index $item]} {
            lappend faults "[lindex $key 0] of $place is not written for $item"
            break
        }
    }
}
if {[llength $faults]} {
    error "views_sdc: $mode at $corner: [join [lrange $faults 0 9] {; }]"
}

# ----------------------------------------------------------------------------
# Standalone file
# ----------------------------------------------------------------------------

# Each command is a piece of one or more lines, and so is each other line
set blocks {}
foreach entry $commands {
    lassign $entry first last command
    if {![dict exists $blocks $first]} {
        dict set blocks $first [list $command $first $last]
    }
}
set pieces {}
for {set index 0} {$index < [llength $raw_lines]} {} {
    if {[dict exists $blocks $index]} {
        set piece [dict get $blocks $index]
        set index [expr {[lindex $piece 2] + 1}]
    } else {
        set piece [list {} $index $index]
        incr index
    }
    lappend pieces $piece
}

# A run of path exceptions is put back into the order of the mode's files,
# so that a comment that speaks of its neighbour still reads right.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set sequence {}
set run {}
foreach piece [concat $pieces [list {{} -1 -1}]] {
    if {[lindex $piece 0] in $path_commands} {
        lappend run [list {*}$piece [dict get $order [lindex $piece 1]]]
        continue
    }
    lappend sequence {*}[lsort -integer -index 3 $run]
    set run {}
    if {[lindex $piece 1] >= 0} {
        lappend sequence $piece
    }
}

# A comment is given once for a row of commands that share it
set kept {}
set previous {}
foreach piece $sequence {
    lassign $piece command first last
    set comment {}
    if {[dict exists $comments $first]} {
        set comment [dict get $comments $first]
    }
    if {$comment ne $previous} {
        foreach comment_line $comment {
            lappend kept [string trimright "# $comment_line"]
        }
    }
    set previous $comment
    lappend kept {*}[lrange $raw_lines $first $last]
}

set name [regsub {\.part$} [file tail $output] {}]
set header [list \
    "# [string repeat = 76]" \
    "# $name" \
    "# Standalone constraints of mode $mode at $corner" \
    "# [string repeat = 76]" \
    "" \
    "# Written from the routed layout with the clock tree propagated and the" \
    "# parasitics of $corner. Every value is a number and nothing is sourced." \
    "# Use this file with the Liberty and SPEF of the same corner. Times are" \
    "# in ns and capacitances in pF." \
    "#" \
    "# Port delays count from the clock at the register named by -reference_pin," \
    "# the register nearest the mean clock arrival at this corner. That register" \
    "# differs between corners, so each corner has a file of its own. The" \
    "# comment above each exception and derate gives the reason stated in the" \
    "# block's own constraints." \
    ""]

set channel [open $output w]
puts $channel [join [concat $header $kept] \n]
close $channel
file delete $raw_file

set counts {}
foreach entry $commands {
    dict incr counts [lindex $entry 2]
}
puts "views_sdc: $mode at $corner, [llength $notes] exceptions and clocks matched"
dict for {command count} $counts {
    puts [format "views_sdc: %-24s %5d" $command $count]
}
