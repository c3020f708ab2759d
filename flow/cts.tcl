# ============================================================================
# cts.tcl
# Leg repair, branch balance and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mux legs straight from the pins
# ----------------------------------------------------------------------------

# The legs match only with each leg gate on its port net. A tree builder
# given a port net puts the gate behind its buffers, a different number on
# each leg, so any such buffer is bypassed here.
foreach inst [$block getInsts] {
  if {![string match u_clkmux.* [$inst getName]]} continue
  if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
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
# Branch balance
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree exists, so the
# mode SDC is read again before the balance and repair. SDC_FILE is gone by
# this stage.
set ::clock_tree_built 1
read_sdc [lindex $::env(MODE_SDC_FILES) 0]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
