# ============================================================================
# views_lef.tcl
# Abstract of the final layout
# ============================================================================

read_db $::env(VIEWS_DESIGN)

set lef_file $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef_file

# ----------------------------------------------------------------------------
# Supply layer
# ----------------------------------------------------------------------------

# The abstract blocks met5 over the whole die, which would keep the chip's
# straps off the supply pins. The met5 obstruction is removed, so that met5
# carries the VDD and VSS pins alone.
set channel [open $lef_file r]
set text [read $channel]
close $channel

set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    error "views_lef: no obstructions in $lef_file"
}
set pin_text [string range $text 0 [expr {$start - 1}]]
set obstruction_text [string range $text $start end]
if {[regsub {\n +LAYER met5 ;\n +RECT [^\n]*;} $obstruction_text {} obstruction_text] != 1} {
    error "views_lef: no met5 obstruction in $lef_file"
}
set text "# met5 obstruction removed by views_lef.tcl\n$pin_text$obstruction_text"

set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every port is a pin with shapes, signals on met2 or met3 and supplies on
# met5, and the obstructions cover met1 to met4 and nothing above.
set faults {}
set bterms [[ord::get_db_block] getBTerms]
foreach bterm $bterms {
    set name [$bterm getName]
    set pattern "\n  PIN [string map {[ \\[ ] \\]} $name]\n(.*?)\n  END "
    if {![regexp $pattern $pin_text -> body]} {
        lappend faults "no pin $name"
        continue
    }
    set layers {}
    foreach {line layer} [regexp -all -inline {\n +LAYER (\S+) ;} $body] {
        lappend layers $layer
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        set allowed {met5}
    } else {
        set allowed {met2 met3}
    }
    if {![llength $layers]} {
        lappend faults "pin $name without shapes"
    }
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend faults "pin $name on $layer"
        }
    }
}

set pin_count [regexp -all {\n  PIN } $pin_text]
if {$pin_count != [llength $bterms]} {
    lappend faults "$pin_count pins for [llength $bterms] ports"
}

set obstructions {}
foreach {line layer} [regexp -all -inline {\n +LAYER (\S+) ;} $obstruction_text] {
    lappend obstructions $layer
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructions} {
        lappend faults "no obstruction on $layer"
    }
}
if {"met5" in $obstructions} {
    lappend faults "obstruction on met5"
}

if {[llength $faults]} {
    error "views_lef: [join $faults {, }]"
}
puts "views_lef: $pin_count pins, obstructions up to met4"
