# ============================================================================
# cts.tcl
# Leg repair and timing repair after the clock tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mux legs straight from the pins
# ----------------------------------------------------------------------------

# The tree builder buffers each source port net for the mux's own flops and
# puts the leg gates behind those buffers too, a different number on each
# leg. Each gate is put back on its port net so that the legs match.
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
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree exists, so the
# mode SDC is read again before repair. SDC_FILE is gone by this stage.
set ::clock_tree_built 1
read_sdc [lindex $::env(MODE_SDC_FILES) 0]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
