# ============================================================================
# switched_cells.tcl
# STATUS.SWITCHED built from new cells beside the AHB logic
# ============================================================================

# Room near the taps: fill cells within the window are taken out, the new
# cells are legalized into their sites with every other cell locked, and
# the gaps are filled again.
set window [expr {round(30.0 * $dbu)}]
lassign $anchor anchor_x anchor_y
set removed_fill 0
foreach inst [$block getInsts] {
  if {![regexp {__fill_\d+$} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {abs([$box xCenter] - $anchor_x) < $window && abs([$box yCenter] - $anchor_y) < $window} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "switched: $removed_fill fill cells taken out around the AHB taps"

# New cells
set cells {
  flag_reg       dfrtp_1
  history_reg    dfxtp_1
  arm_low_reg    dfrtp_1
  arm_high_reg   dfrtp_1
  mode_act_gate  inv_1
  change_gate    xnor2_1
  requested_gate xnor2_1
  set_gate       and4_1
  clear_gate     and3_1
  keep_gate      and2b_1
  next_gate      or2_1
  read_mux       mux2_1
  low_next_gate  or2b_1
  high_next_gate or2_1
}
set added {}
foreach {name type} $cells {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
  set inst [odb::dbInst_create $block $master switched_$name]
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
  set cell($name) $inst
  lappend added $inst
}

foreach name {
  flag flag_next history_n mode_act_n changed requested set clear keep
  read10 arm_low arm_low_next arm_high arm_high_next
} {
  set signal($name) [new_net switched_$name]
}

# MODE_ACT history, kept inverted, and the change to the requested mode
wire $cell(mode_act_gate)  A   $tap(mode_act)
wire $cell(mode_act_gate)  Y   $signal(mode_act_n)
wire $cell(history_reg)    D   $signal(mode_act_n)
wire $cell(history_reg)    Q   $signal(history_n)
wire $cell(change_gate)    A   $tap(mode_act)
wire $cell(change_gate)    B   $signal(history_n)
wire $cell(change_gate)    Y   $signal(changed)
wire $cell(requested_gate) A   $tap(mode_act)
wire $cell(requested_gate) B   $tap(mode)
wire $cell(requested_gate) Y   $signal(requested)
wire $cell(set_gate)       A   $signal(arm_high)
wire $cell(set_gate)       B   $signal(arm_low)
wire $cell(set_gate)       C   $signal(changed)
wire $cell(set_gate)       D   $signal(requested)
wire $cell(set_gate)       X   $signal(set)

# Sticky flag with its W1C clear, set winning
wire $cell(clear_gate)     A   $tap(write_now)
wire $cell(clear_gate)     B   $tap(status_read)
wire $cell(clear_gate)     C   $tap(hwdata10)
wire $cell(clear_gate)     X   $signal(clear)
wire $cell(keep_gate)      A_N $signal(clear)
wire $cell(keep_gate)      B   $signal(flag)
wire $cell(keep_gate)      X   $signal(keep)
wire $cell(next_gate)      A   $signal(set)
wire $cell(next_gate)      B   $signal(keep)
wire $cell(next_gate)      X   $signal(flag_next)
wire $cell(flag_reg)       D   $signal(flag_next)
wire $cell(flag_reg)       Q   $signal(flag)

# Read data: the select of STATUS picks the flag, since the released
# hrdata[10] logic reads zero there
wire $cell(read_mux)       A0  $tap(read10)
wire $cell(read_mux)       A1  $signal(flag)
wire $cell(read_mux)       S   $tap(status_read)
wire $cell(read_mux)       X   $signal(read10)
wire $output_buffer        A   $signal(read10)

# Arm counter: 0, 1, 2, then 3 for good
wire $cell(arm_low_reg)    D   $signal(arm_low_next)
wire $cell(arm_low_reg)    Q   $signal(arm_low)
wire $cell(arm_high_reg)   D   $signal(arm_high_next)
wire $cell(arm_high_reg)   Q   $signal(arm_high)
wire $cell(low_next_gate)  A   $signal(arm_high)
wire $cell(low_next_gate)  B_N $signal(arm_low)
wire $cell(low_next_gate)  X   $signal(arm_low_next)
wire $cell(high_next_gate) A   $signal(arm_high)
wire $cell(high_next_gate) B   $signal(arm_low)
wire $cell(high_next_gate) X   $signal(arm_high_next)

# Legal sites for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix SWITCHED_FILL_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Clocks and resets, from the nets nearest the placed flops
foreach name {flag_reg history_reg arm_low_reg arm_high_reg} {
  clock_and_reset $cell($name)
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "switched: %-28s %-26s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
