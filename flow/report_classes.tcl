# ============================================================================
# report_classes.tcl
# Worst setup path of each path class at ss
# ============================================================================

set mode   $::env(REPORT_MODE)
set stage  $::env(REPORT_STAGE)
set report $::env(REPORTS_DIR)/classes_${stage}_$mode.rpt

foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
# A stage's database with the placement estimate, or a routed layout with
# its extracted parasitics
if {[info exists ::env(REPORT_SPEF)]} {
  read_db $::env(REPORT_DB)
  read_spef $::env(REPORT_SPEF)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}

# After the tree the port budgets count from the mean clock arrival
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {![info exists ::env(REPORT_SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoints by class
# ----------------------------------------------------------------------------

# Registers are sorted by name, in the order below; the first pattern that
# matches wins
set register_classes {
  multiplier     {u_interp.*u_multiply.*high_q* u_interp.*u_multiply.*low_q*}
  products       {u_interp.*u_multiply.*}
  "pair tree"    {u_interp.g_pair* u_interp.g_row* u_interp.total_*}
  rounding       {u_interp.y_data*}
  cordic         {u_cordic.*}
  hilbert        {u_hilbert.*}
  "next target"  {u_search.target_next*}
  target         {u_search.target*}
  unwrap         {u_search.unwrapped* u_search.low_sum* u_search.low_increment* u_search.low_decrement*}
  search         {u_search.*}
  history        {u_history.*}
  interpolator   {u_interp.*}
  ahb            {u_ahb.*}
}

set endpoints {}
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  foreach {class patterns} $register_classes {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/(D|DE)$} [get_full_name $pin]]} {
          dict lappend endpoints $class $pin
        }
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set output [open $report w]
puts $output "Worst setup path by class, mode $mode, corner ss 1.60 V 100 C, stage $stage"
puts $output "Constraints: $::env(REPORT_SDC)"
puts $output ""
puts $output [format "%-14s %8s %7s %6s  %s" class slack launch depth "startpoint -> endpoint"]

proc row {class paths} {
  if {[llength $paths] == 0} {
    puts $::output [format "%-14s %8s" $class "none"]
    return
  }
  set path   [lindex $paths 0]
  set slack  [get_property $path slack]
  set start  [get_full_name [get_property $path startpoint]]
  set end    [get_full_name [get_property $path endpoint]]
  set points [get_property $path points]
  set depth  0
  foreach point $points {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  set launch [get_property [lindex $points 0] arrival]
  puts $::output [format "%-14s %8.3f %7.3f %6d  %s -> %s" $class $slack $launch $depth $start $end]
}

set query {-path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack}

row "ADC inputs" [find_timing_paths {*}$query -from [get_ports {adc_ref[*] adc_beat0[*] adc_beat1[*] adc_sweep_start}]]
set macro_outputs [get_pins -hierarchical */dout*]
if {[llength $macro_outputs] > 0} {
  row "memory read" [find_timing_paths {*}$query -from $macro_outputs]
}
set gate_enables [get_pins -hierarchical */GATE]
if {[llength $gate_enables] > 0} {
  row "gate enables" [find_timing_paths {*}$query -to $gate_enables]
}
foreach {class patterns} $register_classes {
  if {[dict exists $endpoints $class]} {
    row $class [find_timing_paths {*}$query -to [dict get $endpoints $class]]
  }
}
row "east outputs" [find_timing_paths {*}$query -to [get_ports {out_data[*] out_valid out_sweep_end}]]
row "worst" [find_timing_paths {*}$query]
close $output
puts "report_classes: $report"
