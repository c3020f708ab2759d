# ============================================================================
# eco_hclk.tcl
# Centres the hclk tree between its core partners
# ============================================================================

# In shift and capture the hclk and core trees form one clock. The tree
# stage sets the hclk delay cells by the placement estimate, which reads the
# core registers beside the slave up to 0.3 ns away from extraction. Here
# the same cells are swapped between delay flavours of one footprint until
# hold into the hclk registers and hold out of them have equal margin at
# the fast corner, with the sign-off's parasitics. Only the cells' masters
# change, so their nets keep their routes.
set ::hclk_scene [lindex [lmap scene [get_scenes capture_*] {
  expr {[string match *_ff [get_name $scene]] ? [get_name $scene] : [continue]}
}] 0]
if {$::hclk_scene eq ""} {
  error "eco_hclk: no capture scene at the fast corner"
}

set ::hclk_cells {}
foreach pin [get_fanout -from [get_pins u_hclk_mux.u_cell/X] -endpoints_only -flat] {
  lappend ::hclk_cells [get_cells -of_objects $pin]
}
set ::core_cells {}
foreach pin [get_fanout -from [get_pins u_clkmux.u_clock_or/X] -endpoints_only -flat] {
  lappend ::core_cells [get_cells -of_objects $pin]
}
if {[llength $::hclk_cells] == 0 || [llength $::core_cells] == 0} {
  error "eco_hclk: no registers on the hclk or core tree"
}

# Worst hold into the hclk registers and out of them
proc hclk_hold {from to} {
  set path [lindex [find_timing_paths -path_delay min -from $from -to $to -scene $::hclk_scene \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "eco_hclk: no hold path between the trees"
  }
  return [get_property $path slack]
}

proc hclk_margins {} {
  list [hclk_hold $::core_cells $::hclk_cells] [hclk_hold $::hclk_cells $::core_cells]
}

# ----------------------------------------------------------------------------
# Delay flavours
# ----------------------------------------------------------------------------

set flavours {
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_hclk_delay_* [$inst getName]] && [[$inst getMaster] getName] in $flavours} {
    lappend delay_cells $inst
  }
}

# The delay cells are held against repair, so the hold is lifted for each
# swap
proc hclk_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

lassign [hclk_margins] into out_of
puts [format "eco_hclk: hold into hclk %.3f ns, out of hclk %.3f ns at %s, %d delay cells" \
        $into $out_of $::hclk_scene [llength $delay_cells]]

# One swap at a time, the one that raises the smaller margin most, until
# no swap raises it by a picosecond
set swaps 0
while {$swaps < 8} {
  set best_worst [expr {min($into, $out_of)}]
  set best {}
  foreach inst $delay_cells {
    set current [[$inst getMaster] getName]
    foreach flavour $flavours {
      if {$flavour eq $current} continue
      hclk_swap $inst $flavour
      lassign [hclk_margins] trial_into trial_out_of
      hclk_swap $inst $current
      if {min($trial_into, $trial_out_of) > $best_worst + 1e-12} {
        set best_worst [expr {min($trial_into, $trial_out_of)}]
        set best [list $inst $flavour $trial_into $trial_out_of]
      }
    }
  }
  if {[llength $best] == 0} break
  lassign $best inst flavour into out_of
  puts [format "eco_hclk: %s %s to %s, hold into hclk %.3f ns, out of hclk %.3f ns" \
          [$inst getName] [[$inst getMaster] getName] $flavour $into $out_of]
  hclk_swap $inst $flavour
  incr swaps
}
puts "eco_hclk: $swaps delay cells swapped"
