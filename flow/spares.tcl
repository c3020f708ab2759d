# ============================================================================
# spares.tcl
# Spare gates and flops for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Each cluster holds the gates that a typical metal fix needs, and one tie
# cell that holds every spare input low until the fix reconnects it.
set cluster_cells {
  nand2 sky130_fd_sc_hd__nand2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2  sky130_fd_sc_hd__nor2_2
  nor2  sky130_fd_sc_hd__nor2_2
  inv   sky130_fd_sc_hd__inv_2
  inv   sky130_fd_sc_hd__inv_2
  mux2  sky130_fd_sc_hd__mux2_2
  sdff  sky130_fd_sc_hd__sdfxtp_1
  sdffr sky130_fd_sc_hd__sdfrtp_1
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# About one spare for every hundred logic cells. Taps, fill and macros are
# not logic.
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} continue
  incr logic
}
set per_cluster [expr {[llength $cluster_cells] / 2}]
set clusters    [expr {int(ceil(0.01 * $logic / $per_cluster))}]

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# Macros with their halo and every placement blockage are left out, so that
# no cluster lands in a channel mouth.
set halo [expr {round(10.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc outside_obstacles {obstacles x y margin} {
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

# A square lattice over the core, centred in each pitch, is made finer until
# enough of its points fall in the standard-cell area. Surplus points are
# dropped at even intervals.
set margin [expr {round(15.0 * $dbu)}]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set pitch  [expr {sqrt(double($width) * $height / $clusters)}]
while {1} {
  set points {}
  set columns [expr {int($width / $pitch)}]
  set rows    [expr {max(1, int($height / $pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
      if {[outside_obstacles $obstacles $x $y $margin]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $clusters} break
  set pitch [expr {$pitch * 0.95}]
}

set chosen {}
set surplus [expr {double([llength $points]) / $clusters}]
for {set index 0} {$index < $clusters} {incr index} {
  lappend chosen [lindex $points [expr {int($index * $surplus)}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# The cells of a cluster start side by side at the lattice point and are
# legalized with the rest. Gates are held against repair; flops are left
# free, since a held flop stops the tree builder.
set cluster 0
foreach point $chosen {
  lassign $point x y
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  [$tie findITerm LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set offset [expr {[$tie_master getWidth]}]
  set count 0
  foreach {kind name} $cluster_cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$count]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    if {![regexp {^sdff} $kind]} {
      $inst setDoNotTouch 1
    }
    set offset [expr {$offset + [$master getWidth]}]
    incr count
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  puts [format "spares: cluster %2d at %9.3f %9.3f" $cluster \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr cluster
}

global_connect
puts "spares: $cluster clusters of $per_cluster cells for $logic logic cells"
