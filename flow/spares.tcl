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

# A strong buffer in each cluster drives new nets between clusters
if {[info exists ::env(SPARE_BUFFER)]} {
  lappend cluster_cells buf $::env(SPARE_BUFFER)
}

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

set margin_edge [expr {round(20.0 * $dbu)}]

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
# Control lattice
# ----------------------------------------------------------------------------

# A metal fix in the control logic taps a register or the logic gate that
# drives its D or DE pin, and a small cell there drives only about 150 um
# of new wire within the slew limit. Where SPARE_CONTROL names that logic,
# clusters are first put where they reach the most of it, until every
# control cell lies within SPARE_CONTROL_AIM (Manhattan) of one. The aim
# leaves room for legalization within the 150 um. A square lattice with
# that reach took four clusters in five, because the coefficient read
# registers run far along the central channel.

# Repair buffers, delay cells and the SRAMs carry a decode output but are
# not one
set ::spare_not_decode {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|probe)\w*_\d+$|__s?e?df|sky130_sram|^sram_1rw1r}

proc control_cells {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    lappend found $inst
    foreach pin {D DE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        set master [[[$driver getInst] getMaster] getName]
        if {[$driver isOutputSignal] && ![regexp $::spare_not_decode $master]} {
          lappend found [$driver getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc nearest {points x y} {
  set best {}
  set distance 0
  foreach point $points {
    set here [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq {} || $here < $distance} {
      set best $point
      set distance $here
    }
  }
  return [list $best $distance]
}

set control_points {}
set control_box {}
if {[info exists ::env(SPARE_CONTROL)]} {
  set centres {}
  foreach inst [control_cells $block $::env(SPARE_CONTROL)] {
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $centres] == 0} {
    error "spares: no control register matches $::env(SPARE_CONTROL)"
  }
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  set control_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $control_box box_x1 box_y1 box_x2 box_y2

  # Candidate points on a 20 um grid around the control logic, each with
  # the control cells within the aim
  set aim   [expr {round($::env(SPARE_CONTROL_AIM) * $dbu)}]
  set grid  [expr {round(20.0 * $dbu)}]
  set edge  [expr {round(5.0 * $dbu)}]
  set candidates {}
  for {set x [expr {$box_x1 - $aim}]} {$x <= $box_x2 + $aim} {incr x $grid} {
    for {set y [expr {$box_y1 - $aim}]} {$y <= $box_y2 + $aim} {incr y $grid} {
      if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge ||
          $y < [$core yMin] + $edge || $y > [$core yMax] - $edge ||
          ![outside_obstacles $obstacles $x $y $edge]} continue
      set covered {}
      set index 0
      foreach centre $centres {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $aim} {
          lappend covered $index
        }
        incr index
      }
      if {[llength $covered] > 0} {
        lappend candidates [list $x $y $covered]
      }
    }
  }

  # Greedy cover: the point that reaches most of the cells still uncovered
  # is taken until every cell is covered
  set uncovered [dict create]
  for {set index 0} {$index < [llength $centres]} {incr index} {
    dict set uncovered $index 1
  }
  while {[dict size $uncovered] > 0} {
    set best {}
    set best_count 0
    foreach candidate $candidates {
      set count 0
      foreach index [lindex $candidate 2] {
        if {[dict exists $uncovered $index]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best_count == 0} {
      set index [lindex [dict keys $uncovered] 0]
      lassign [lindex $centres $index] cx cy
      error [format "spares: no free point within %.0f um of the control cell at %.1f %.1f" \
               [expr {$aim / double($dbu)}] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    }
    lappend control_points [lrange $best 0 1]
    foreach index [lindex $best 2] {
      dict unset uncovered $index
    }
  }

  set worst 0
  foreach centre $centres {
    set worst [expr {max($worst, [lindex [nearest $control_points {*}$centre] 1])}]
  }
  puts [format "spares: %d control cells in %.0f x %.0f um, %d clusters, farthest %.0f um" \
          [llength $centres] [expr {($box_x2 - $box_x1) / double($dbu)}] [expr {($box_y2 - $box_y1) / double($dbu)}] \
          [llength $control_points] [expr {$worst / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

# A square lattice over the core, centred in each pitch, is made finer until
# enough of its points fall in the standard-cell area. Surplus points are
# dropped at even intervals. The control clusters count toward the total,
# and no other point lies within twice their reach.
set general [expr {$clusters - [llength $control_points]}]
set reserved {}
foreach point $control_points {
  lassign $point x y
  lappend reserved [list [expr {$x - 2 * $aim}] [expr {$y - 2 * $aim}] [expr {$x + 2 * $aim}] [expr {$y + 2 * $aim}]]
}
set margin [expr {round(15.0 * $dbu)}]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set pitch  [expr {sqrt(double($width) * $height / max(1, $general))}]
while {$general > 0} {
  set points {}
  set columns [expr {int($width / $pitch)}]
  set rows    [expr {max(1, int($height / $pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
      if {[outside_obstacles $obstacles $x $y $margin] && [outside_obstacles $reserved $x $y 0]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $general} break
  set pitch [expr {$pitch * 0.95}]
}

set chosen {}
if {$general > 0} {
  set surplus [expr {double([llength $points]) / $general}]
  for {set index 0} {$index < $general} {incr index} {
    lappend chosen [lindex $points [expr {int($index * $surplus)}]]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# The cells of a cluster start side by side at the lattice point, or are
# centred on it in the control lattice, and are legalized with the rest.
# Gates are held against repair; flops are left free, since a held flop
# stops the tree builder.
set cluster_width [$tie_master getWidth]
foreach {kind name} $cluster_cells {
  incr cluster_width [[$db findMaster $name] getWidth]
}
set cluster 0
foreach point [concat $control_points $chosen] {
  lassign $point x y
  if {$cluster < [llength $control_points]} {
    set x [expr {$x - $cluster_width / 2}]
  }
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
