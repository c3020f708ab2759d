# ============================================================================
# scan_swap.tcl
# Swap flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock mux's own flops run on the source clocks, and a synchronizer's
# first stage must never sit in a chain, so both keep their plain flops.
set kept_patterns {
  *.mux_*
  mux_*
  *.meta_q*
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SCD is tied to the flop's own Q until the chains are stitched after global
# placement. With SCE on scan_en the function is unchanged, and each Q already
# carries the load that its chain will give it.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> plain]} continue
  set name [$inst getName]
  set keep 0
  foreach pattern $kept_patterns {
    if {[string match $pattern $name]} {
      set keep 1
      break
    }
  }
  if {$keep} {
    incr kept
    continue
  }

  set twin [$db findMaster sky130_fd_sc_hd__s$plain]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$master getName] ($name)"
  }

  # The twin has two more pins, which swapMaster refuses, so a new instance
  # takes over every connection and then the name.
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  set output "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    [$scan findITerm $pin] connect $net
    if {$pin in {Q Q_N} && $output eq "NULL"} {
      set output $net
    }
  }
  if {$output eq "NULL"} {
    error "scan_swap: $name drives nothing"
  }
  odb::dbInst_destroy $inst
  $scan rename $name

  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect $output
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept kept plain"
