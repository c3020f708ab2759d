# ============================================================================
# views_netlist.tcl
# Netlist of the final layout for timing
# ============================================================================

read_db $::env(VIEWS_DESIGN)

# Cells without a signal pin (taps, fill and decap) are left out. Antenna
# diodes stay, because the parasitics name their pins and count their load.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
