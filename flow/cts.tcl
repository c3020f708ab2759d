# ============================================================================
# cts.tcl
# Leg repair, tree balance and repair in every mode
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mux legs straight from the pins
# ----------------------------------------------------------------------------

# The functional legs match only with each leg gate on its port net. A tree
# builder given a port net puts the gate behind its buffers, a different
# number on each leg, so any such buffer is bypassed here. The scan leg keeps
# the buffers that carry scan_clk across the die.
foreach name {u_clkmux.u_oct_gate u_clkmux.u_lid_gate} {
  set inst      [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} {
      error "cts: [$inst getName] CLK is not fed from a port through buffers"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
    puts "cts: [$inst getName] CLK moved to port net [$net getName]"
  }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree exists, so the
# SDCs are read again here. SDC_FILE is gone by this stage. The first mode
# takes over the flow's own, which drops what that held. Every other mode
# gets a scene at each corner, named MODE_CORNER, before its SDC is read, so
# that its mean arrivals are found.
set ::clock_tree_built 1
set sdc_dir [file dirname [lindex $::env(MODE_SDC_FILES) 0]]
set modes   $::env(CTS_REPAIR_MODES)
read_sdc -mode [lindex $modes 0] $sdc_dir/[lindex $modes 0].sdc
foreach mode [lrange $modes 1 end] {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_hclk.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup and hold are repaired in every scene of every mode at once
repair_timing_helper
detailed_placement
check_placement -verbose

# Slack by scene
estimate_parasitics -placement
foreach scene [get_scenes *] {
  puts [format "cts: %-12s setup %7.3f ns, hold %7.3f ns" [get_name $scene] \
          [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
