# ============================================================================
# report_gated.tcl
# Port gates, macro input hold and ADC window
# ============================================================================

set corner $::env(REPORT_CORNER)
set report $::env(REPORT_FILE)

# One corner a session, so that the generated clocks see one set of delays
foreach liberty $::env(REPORT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {![info exists ::env(REPORT_SPEF)] || $::env(REPORT_SPEF) eq ""} {
  source $::env(REPORT_RC)
  estimate_parasitics -placement
}

set block  [ord::get_db_block]
set output [open $report w]

proc line {args} {
  puts $::output [format {*}$args]
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

# Late rising arrival of any clock at a clock pin
proc arrival_of {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return "    none"
  }
  return [format "%8.3f" $late]
}

proc slack_of {path} {
  if {$path eq ""} {
    return "    none"
  }
  return [format "%8.3f" [get_property $path slack]]
}

line "Port gates, macro inputs and ADC window, corner %s" $corner
line "Design %s, constraints %s" [file tail $::env(REPORT_DB)] [file tail $::env(REPORT_SDC)]
line "Parasitics: %s" [expr {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne "" ? [file tail $::env(REPORT_SPEF)] : "placement estimate"}]

# ----------------------------------------------------------------------------
# ADC window
# ----------------------------------------------------------------------------

set adc [get_ports {adc_ref[*] adc_beat0[*] adc_beat1[*] adc_sweep_start}]
line "\nADC inputs            setup     hold"
line "%-18s %8s %8s" "all 43" [slack_of [worst max -from $adc]] [slack_of [worst min -from $adc]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# For each macro: its clock pins' arrival and the gate ahead of each, the
# worst setup into the gates' enables and the worst hold into its select,
# address and data pins
line "\nmacro                              clk0     clk1   gate setup   csb hold  addr hold   din hold"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set arrivals {}
  set enables {}
  foreach port {clk0 clk1} {
    set pin [get_pins $name/$port]
    lappend arrivals [arrival_of $pin]
    foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GATE] ne "NULL"} {
        lappend enables [get_pins [[$iterm getInst] getName]/GATE]
      }
    }
  }
  set gate_setup [expr {[llength $enables] > 0 ? [slack_of [worst max -to $enables]] : "    none"}]
  set csb  [slack_of [worst min -to [get_pins -quiet "$name/csb*"]]]
  set addr [slack_of [worst min -to [get_pins -quiet "$name/addr*"]]]
  set din  [slack_of [worst min -to [get_pins -quiet "$name/din*"]]]
  line "%-30s %s %s %12s %10s %10s %10s" $name {*}$arrivals $gate_setup $csb $addr $din
}

# ----------------------------------------------------------------------------
# Every clock gate enable
# ----------------------------------------------------------------------------

set gates [get_pins -quiet -hierarchical */GATE]
line "\nclock gate enables   setup     hold"
line "%-18s %8s %8s" "[llength $gates] gates" [slack_of [worst max -to $gates]] [slack_of [worst min -to $gates]]
close $output
puts "report_gated: $report"
