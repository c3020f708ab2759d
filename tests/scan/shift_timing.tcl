# ============================================================================
# shift_timing.tcl
# Shift-mode setup, hold and reset bypass
# ============================================================================

set stage  $::env(SCAN_STAGE)
set corner $::env(SCAN_CORNER)
set report $::env(REPORTS_DIR)/shift_${stage}_$corner.rpt

# One corner a session, so that its clock latencies are not mixed
set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach liberty $corner_libs {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set output [open $report w]

proc line {args} {
  puts $::output [format {*}$args]
}

proc rule {title} {
  line "\n%s\n%s\n%s" [string repeat = 78] $title [string repeat = 78]
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

proc path_row {label path} {
  if {$path eq ""} {
    line "%-34s %9s" $label "no path"
    return
  }
  line "%-34s %9.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

line "Shift-mode timing of antigua_rsmp at stage %s, corner %s" $stage $corner
line "Constraints: %s" $::env(SCAN_SDC)
line "Clocks: %s" [expr {$::clock_tree_built ? "propagated through the tree" : "ideal"}]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

rule "Worst slack"
path_row "setup" [worst max]
path_row "hold" [worst min]
line "%-34s %9.3f ns" "setup total negative" [sta::total_negative_slack -max]
line "%-34s %9.3f ns" "hold total negative" [sta::total_negative_slack -min]

# The chains' own paths end on SCD, every lockup latch and every scan_out
set scan_data [get_pins -hierarchical */SCD]
set lockups   [get_cells scan_lockup_*]
rule "Chain paths"
path_row "setup into SCD" [worst max -to $scan_data]
path_row "hold into SCD" [worst min -to $scan_data]
foreach lockup $lockups {
  set name [get_full_name $lockup]
  path_row "setup into $name" [worst max -to [get_pins $name/D]]
  path_row "hold into $name" [worst min -to [get_pins $name/D]]
  path_row "setup out of $name" [worst max -through [get_pins $name/Q]]
  path_row "hold out of $name" [worst min -through [get_pins $name/Q]]
}
path_row "setup from scan_in" [worst max -from [get_ports scan_in*]]
path_row "hold from scan_in" [worst min -from [get_ports scan_in*]]
path_row "setup to scan_out" [worst max -to [get_ports scan_out*]]
path_row "hold to scan_out" [worst min -to [get_ports scan_out*]]

rule "Worst 10 hold paths"
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  line "%9.3f ns  %-50s %s" {*}$row
}

# Scan flops take D only in capture, which no sign-off mode times
rule "Hold misses by endpoint pin"
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set kind  [expr {[string first / $pin] < 0 ? "port" : [regsub {\[.*} [lindex [split $pin /] end] {}]}]
  if {![dict exists $misses $kind] || $slack < [lindex [dict get $misses $kind] 1]} {
    dict set misses $kind [list [expr {[dict exists $misses $kind] ? [lindex [dict get $misses $kind] 0] + 1 : 1}] \
                             $slack [get_full_name [get_property $path startpoint]] $pin]
  } else {
    dict set misses $kind [lreplace [dict get $misses $kind] 0 0 [expr {[lindex [dict get $misses $kind] 0] + 1}]]
  }
}
if {[dict size $misses] == 0} {
  line "none"
} else {
  line "%-10s %6s %9s  %s" pin count worst "worst path"
}
dict for {kind row} $misses {
  lassign $row count slack from to
  line "%-10s %6d %9.3f  %s -> %s" $kind $count $slack $from $to
}

# ----------------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------------

# With scan_mode held, every asynchronous reset and set must come from a pin
# and none from the synchronizers, whose second stages shift with the chains
rule "Asynchronous resets in scan mode"
set reset_pins [concat [get_pins -hierarchical */RESET_B] [get_pins -hierarchical */SET_B]]
set sync_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*df*" {u_core_rstsync.u_sync.* u_por_rstsync.u_sync.*}]
if {[llength $reset_pins] == 0 || [llength $sync_flops] != 4} {
  error "shift_timing: [llength $reset_pins] reset pins and [llength $sync_flops] synchronizer flops found"
}
set from_pins  [worst max -from [get_ports {rst_n hresetn}] -to $reset_pins]
set from_syncs [worst max -from $sync_flops -to $reset_pins]
line "%-34s %9d" "reset and set pins" [llength $reset_pins]
path_row "from rst_n or hresetn" $from_pins
path_row "from a reset synchronizer" $from_syncs
line "%-34s %9s" "reset bypass" [expr {$from_pins ne "" && $from_syncs eq "" ? "holds" : "fails"}]
close $output
