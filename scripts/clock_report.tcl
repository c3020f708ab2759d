# ============================================================================
# clock_report.tcl
# clk_core insertion, legs, skew, slew and output window
# ============================================================================
#
# Usage: run by the layout tool with -exit, with the CLOCK_ variables set

foreach name {CLOCK_DESIGN CLOCK_LIBERTY CLOCK_CORNER CLOCK_SDC CLOCK_RC CLOCK_MODE CLOCK_REPORT CLOCK_LISTING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit 3.5
set legs_limit      0.3
set skew_limit      0.6
set slew_limit      0.150
set slew_corner     tt
set window_limit    1.0
set settle_share    0.45

# ----------------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------------

foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}

# A DEF needs the technology, cell and macro LEFs in CLOCK_LEFS
if {[file extension $::env(CLOCK_DESIGN)] eq ".def"} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DESIGN)
} else {
  read_db $::env(CLOCK_DESIGN)
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
set_wire_rc -clock -layers {met3 met4}

# Extracted parasitics are read where CLOCK_SPEF names them
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set mode  $::env(CLOCK_MODE)

# Early and late arrival at a pin, of the rising (r) or falling (f) signal
# launched by a clock's rising (^) or falling (v) edge, or nothing
proc arrival {clock pin {edge r} {clock_edge ^}} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head    [regsub -all {[^A-Za-z0-9_ ]} "($clock $clock_edge)" {\\&}]
  set pattern "$head r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set times [expr {$edge eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  if {![string is double -strict [lindex $times 0]] || ![string is double -strict [lindex $times 1]]} {
    return ""
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The source clock is the one that reaches the mux output in this mode
set mux_output [get_pins u_clkmux.u_clock_or/X]
set source ""
foreach name {clk_oct clk_lid} {
  if {[arrival $name $mux_output] ne ""} {
    set source $name
  }
}
if {$source eq ""} {
  error "clock_report: neither clk_oct nor clk_lid reaches u_clkmux.u_clock_or/X in $mode"
}

# ----------------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------------

# Loads are followed from the mux output through buffers, inverters and
# clock gates. Every other load is a sink, and the cell that drives the
# out_clk port is kept apart.
set sinks  {}
set shifts {}
set port_driver ""
set nets [list [[[$block findInst u_clkmux.u_clock_or] findITerm X] getNet]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set output [output_net $inst]
    set name   [$inst getName]/[[$iterm getMTerm] getName]
    if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
      set port_driver $name
      continue
    }
    if {![$master isBlock] && $output ne "NULL"} {
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[$inst findITerm GCLK] ne "NULL" || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets $output
        continue
      }
    }
    set times [arrival $source [get_pins $name]]
    if {$times eq ""} {
      error "clock_report: $source does not reach sink $name"
    }
    set falls [arrival $source [get_pins $name] f v]
    if {$falls eq ""} {
      error "clock_report: the falling edge of $source does not reach sink $name"
    }
    dict set shifts $name [expr {[mean $falls] - [mean $times]}]
    set slews [list [get_property [get_pins $name] slew_max_rise] [get_property [get_pins $name] slew_max_fall]]
    lassign [$iterm getAvgXY] found x y
    dict set sinks $name [list [mean $times] [lindex $times 1] [tcl::mathfunc::max {*}$slews] [expr {$x / double([$block getDefUnits])}]]
  }
}
if {[dict size $sinks] == 0} {
  error "clock_report: no sink of clk_core found"
}

set latencies [lmap {name value} $sinks {lindex $value 0}]
set earliest  [tcl::mathfunc::min {*}$latencies]
set latest    [tcl::mathfunc::max {*}$latencies]
set late_most [tcl::mathfunc::max {*}[lmap {name value} $sinks {lindex $value 1}]]
set skew      [expr {$latest - $earliest}]
set slew      [tcl::mathfunc::max {*}[lmap {name value} $sinks {lindex $value 2}]]
set slew_name [lindex [lsort -real -index 1 [lmap {name value} $sinks {list $name [lindex $value 2]}]] end 0]

# The falling edge trails the rising one by half a period and by what the
# cells add, the mux first. The tree's own part is what a sink adds to the
# mux output's.
set period     [get_property [get_clocks $source] period]
set half       [expr {$period / 2.0}]
set mux_rise   [arrival $source $mux_output]
set mux_fall   [arrival $source $mux_output f v]
set mux_shift  [expr {[mean $mux_fall] - [mean $mux_rise] - $half}]
set tree_shift [lmap {name value} $shifts {expr {$value - $half - $mux_shift}}]

# The port carries the generated out_clk, whose latency includes the tree
set port_times [arrival out_clk [get_ports out_clk]]
if {$port_times eq ""} {
  error "clock_report: no arrival of out_clk at its port in $mode"
}
set port_latency [mean $port_times]

# ----------------------------------------------------------------------------
# Output window
# ----------------------------------------------------------------------------

# Each out_ bit changes after its register's edge. Both edges of the data
# count, taken as the mean of early and late, against out_clk at the pin.
set changes {}
foreach port [get_ports {out_data[*] out_valid out_sweep_end}] {
  foreach edge {r f} {
    set times [arrival $source $port $edge]
    if {$times eq ""} {
      set times [arrival out_clk $port $edge]
    }
    if {$times ne ""} {
      dict lappend changes [get_full_name $port] [mean $times]
    }
  }
}
if {[dict size $changes] != 34} {
  error "clock_report: [dict size $changes] of the 34 out_ bits have an arrival in $mode"
}
set first_change [expr {[tcl::mathfunc::min {*}[concat {*}[dict values $changes]]] - $port_latency}]
set last_change  [expr {[tcl::mathfunc::max {*}[concat {*}[dict values $changes]]] - $port_latency}]

# ----------------------------------------------------------------------------
# Legs
# ----------------------------------------------------------------------------

set listing [open $::env(CLOCK_LISTING) w]
dict for {name value} $sinks {
  puts $listing [format "%s %.4f" $name [lindex $value 0]]
}
puts $listing [format "out_clk %.4f" $port_latency]
close $listing

# CLOCK_OTHER names the listing of the other mode at the same corner, and
# each of its sinks must be found here
set legs ""
if {[info exists ::env(CLOCK_OTHER)] && $::env(CLOCK_OTHER) ne ""} {
  if {![file readable $::env(CLOCK_OTHER)]} {
    error "clock_report: the other mode's listing $::env(CLOCK_OTHER) cannot be read"
  }
  set channel [open $::env(CLOCK_OTHER) r]
  set other {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> name latency]} {
      dict set other $name $latency
    }
  }
  close $channel
  set legs 0.0
  set legs_name ""
  set compared 0
  dict for {name value} [dict merge $sinks [dict create out_clk [list $port_latency]]] {
    if {![dict exists $other $name]} {
      error "clock_report: $name is missing from $::env(CLOCK_OTHER)"
    }
    set difference [expr {abs([lindex $value 0] - [dict get $other $name])}]
    if {$difference >= $legs} {
      set legs $difference
      set legs_name $name
    }
    incr compared
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures {}
proc judge {figure value limit} {
  upvar 1 failures failures
  if {$value > $limit} {
    lappend failures [format "%s %.3f ns over %.3f ns" $figure $value $limit]
    return "FAIL"
  }
  return "pass"
}

set output [open $::env(CLOCK_REPORT) w]
puts $output "clk_core of antigua_rsmp, mode $mode from $source, corner $::env(CLOCK_CORNER)"
puts $output "Design [file tail $::env(CLOCK_DESIGN)], constraints [file tail $::env(CLOCK_SDC)]"
puts $output "Latency is the mean of early and late arrival from the source pin."
puts $output ""
puts $output [format "%-44s %10s %10s  %s" figure ns limit verdict]
puts $output [format "%-44s %10d" "sinks" [dict size $sinks]]
puts $output [format "%-44s %10.3f" "earliest sink" $earliest]
puts $output [format "%-44s %10.3f" "mean sink" [mean $latencies]]
puts $output [format "%-44s %10.3f %10.3f  %s" "latest sink" $latest $insertion_limit [judge "latest sink" $latest $insertion_limit]]
puts $output [format "%-44s %10.3f" "latest sink, late arrival" $late_most]
puts $output [format "%-44s %10.3f %10.3f  %s" "out_clk port" $port_latency $insertion_limit [judge "out_clk port" $port_latency $insertion_limit]]
puts $output [format "%-44s %10.3f %10.3f  %s" "skew, latest less earliest" $skew $skew_limit [judge "skew" $skew $skew_limit]]
if {$::env(CLOCK_CORNER) eq $slew_corner} {
  puts $output [format "%-44s %10.3f %10.3f  %s" "clock pin slew" $slew $slew_limit [judge "clock pin slew" $slew $slew_limit]]
} else {
  puts $output [format "%-44s %10.3f" "clock pin slew" $slew]
}
puts $output [format "%-44s %10.3f" "falling edge lag at the mux output" $mux_shift]
puts $output [format "%-44s %10.3f" "falling edge lag added by the tree, least" [tcl::mathfunc::min {*}$tree_shift]]
puts $output [format "%-44s %10.3f" "falling edge lag added by the tree, most" [tcl::mathfunc::max {*}$tree_shift]]
if {$legs ne ""} {
  puts $output [format "%-44s %10.3f %10.3f  %s" "legs, largest difference" $legs $legs_limit [judge "legs" $legs $legs_limit]]
}
puts $output [format "%-44s %10.3f %10.3f  %s" "first out_ change after out_clk" $first_change 0.0 \
                [judge "first out_ change before out_clk" [expr {-$first_change}] 0.0]]
puts $output [format "%-44s %10.3f %10.3f  %s" "last out_ change after out_clk" $last_change [expr {$settle_share * $period}] \
                [judge "last out_ change" $last_change [expr {$settle_share * $period}]]]
puts $output [format "%-44s %10.3f %10.3f  %s" "out_ window" [expr {$last_change - $first_change}] $window_limit \
                [judge "out_ window" [expr {$last_change - $first_change}] $window_limit]]
puts $output ""
puts $output "The sharpest edge is wanted at every clock pin. The slowest is at $slew_name."
if {$legs ne ""} {
  puts $output "The legs are compared over $compared sinks against [file tail $::env(CLOCK_OTHER)]. The largest difference is at $legs_name."
}

# Sinks by slice of 500 um, which shows how the tree spreads along the die
puts $output ""
puts $output [format "%-12s %8s %10s %10s %10s" "x um" sinks earliest mean latest]
set slices {}
dict for {name value} $sinks {
  dict lappend slices [expr {int([lindex $value 3] / 500) * 500}] [lindex $value 0]
}
foreach start [lsort -integer [dict keys $slices]] {
  set values [dict get $slices $start]
  puts $output [format "%-12s %8d %10.3f %10.3f %10.3f" "$start-[expr {$start + 500}]" [llength $values] \
                  [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# The latest and earliest sinks, and the clock path of the latest
set ranked [lsort -real -index 1 [lmap {name value} $sinks {list $name [lindex $value 0]}]]
puts $output ""
puts $output [format "%-72s %10s" "latest sinks" ns]
foreach entry [lrange [lreverse $ranked] 0 4] {
  puts $output [format "%-72s %10.3f" {*}$entry]
}
puts $output [format "%-72s %10.3f" "out_clk (driven by $port_driver)" $port_latency]
puts $output ""
puts $output [format "%-72s %10s" "earliest sinks" ns]
foreach entry [lrange $ranked 0 4] {
  puts $output [format "%-72s %10.3f" {*}$entry]
}
close $output

set latest_name [lindex $ranked end 0]
set latest_inst [$block findInst [string range $latest_name 0 [expr {[string last / $latest_name] - 1}]]]
if {![[$latest_inst getMaster] isBlock]} {
  set output [open $::env(CLOCK_REPORT) a]
  puts $output ""
  puts $output "Clock path to the latest sink:"
  close $output
  report_checks -from [get_cells [$latest_inst getName]] -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(CLOCK_REPORT)
}

# ----------------------------------------------------------------------------
# Gated branches of the interpolator
# ----------------------------------------------------------------------------

# Sinks below a net as pairs of sink and the clock gate above it, if any
proc gated_sinks {net gate} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set output [output_net $inst]
    if {![[$inst getMaster] isBlock] && $output ne "NULL"} {
      if {[llength [$output getBTerms]] > 0} continue
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend found {*}[gated_sinks $output [$inst getName]]
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend found {*}[gated_sinks $output $gate]
        continue
      }
    }
    lappend found [$inst getName]/[[$iterm getMTerm] getName] $gate
  }
  return $found
}

set free     {}
set branches {}
foreach {name gate} [gated_sinks [[[$block findInst u_clkmux.u_clock_or] findITerm X] getNet] ""] {
  if {![dict exists $sinks $name]} continue
  if {$gate eq ""} {
    lappend free [lindex [dict get $sinks $name] 0]
  } elseif {[string match u_interp.* $gate]} {
    dict lappend branches [string map {\\ {}} $gate] [lindex [dict get $sinks $name] 0]
  }
}

set output [open $::env(CLOCK_REPORT) a]
puts $output ""
if {[llength $free] == 0 || [dict size $branches] == 0} {
  puts $output "Gated branches of u_interp: [dict size $branches] clock gates and [llength $free] free sinks found."
} else {
  set free_mean [mean $free]
  puts $output [format "Gated branches of u_interp against the mean of the %d free sinks, %.3f ns. The offset is the branch's mean less that." \
                  [llength $free] $free_mean]
  puts $output ""
  puts $output [format "%-64s %6s %8s %8s %8s %8s" "clock gate" sinks mean earliest latest offset]
  foreach gate [lsort -dictionary [dict keys $branches]] {
    set values [dict get $branches $gate]
    puts $output [format "%-64s %6d %8.3f %8.3f %8.3f %+8.3f" $gate [llength $values] [mean $values] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[mean $values] - $free_mean}]]
  }
}

# Macro clock pins behind port gates, each with its gate's clock pin. The
# pins count as sinks in the figures above.
set ported {}
foreach {name gate} [gated_sinks [[[$block findInst u_clkmux.u_clock_or] findITerm X] getNet] ""] {
  if {$gate eq "" || ![dict exists $sinks $name]} continue
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend ported [list [string map {\\ {}} $name] [string map {\\ {}} $gate] [lindex [dict get $sinks $name] 0]]
  }
}
if {[llength $ported] > 0} {
  puts $output ""
  puts $output [format "Macro clock pins behind their port gates: %d. Latency as above; the gate's is at its CLK pin." [llength $ported]]
  puts $output ""
  puts $output [format "%-40s %-52s %8s %8s %8s" "macro pin" "port gate" gate pin offset]
  foreach entry [lsort -dictionary -index 0 $ported] {
    lassign $entry name gate latency
    set times [arrival $source [get_pins $gate/CLK]]
    set gate_latency "    none"
    if {[llength $times] == 2} {
      set gate_latency [format %8.3f [mean $times]]
    }
    puts $output [format "%-40s %-52s %8s %8.3f %+8.3f" $name $gate $gate_latency $latency \
                    [expr {[llength $free] > 0 ? $latency - [mean $free] : 0.0}]]
  }
}
close $output

if {[llength $failures] > 0} {
  error "clock_report: $mode at $::env(CLOCK_CORNER): [join $failures {, }]"
}
puts "clock_report: $mode at $::env(CLOCK_CORNER) within every limit"
