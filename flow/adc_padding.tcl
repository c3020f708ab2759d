# ============================================================================
# adc_padding.tcl
# Delay chains from the ADC inputs to capture
# ============================================================================

# A grade without ADC_PADDING_CELLS keeps its ports as they are
if {![info exists ::env(ADC_PADDING_CELLS)] || [llength $::env(ADC_PADDING_CELLS)] == 0} {
  return
}

set cells $::env(ADC_PADDING_CELLS)
set ports [get_ports -filter "direction == input" adc_*]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is built from the registers back to the pin, so the port drives
# only the first cell. Every cell and net of a chain, the port net included,
# is then made dont_touch, because port buffering and hold repair would
# otherwise rebuild the padding and lose its match to the clock tree across
# corners. The mark goes on only once a chain is whole, since insert_buffer
# refuses a load on a dont_touch cell.
foreach port $ports {
  set port_net [get_nets -of_objects $port]
  set loads    [get_pins -of_objects $port_net -filter "direction == input"]
  foreach pin $loads {
    if {![get_property [get_cells -of_objects $pin] is_sequential]} {
      error "adc_padding: [get_full_name $port] reaches [get_full_name $pin], which is no register"
    }
  }

  set tag   [string trim [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _] _]
  set stage [llength $cells]
  set chain {}
  foreach cell [lreverse $cells] {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
                -buffer_name ${tag}_pad${stage}_ -net_name ${tag}_pad${stage}_]
    lappend chain $inst
    set loads [get_pins -of_objects $inst -filter "direction == input"]
    incr stage -1
  }

  set_dont_touch $chain
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $chain -filter "direction == output"]]
  set_dont_touch $port_net
}

puts "adc_padding: [llength $ports] inputs, each through [llength $cells] cells ([join [lsort -unique $cells] {, }])"
