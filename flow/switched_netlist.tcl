# ============================================================================
# switched_netlist.tcl
# STATUS.SWITCHED built from spare cells
# ============================================================================

# Cells by cluster. Every net between clusters leaves from a gate with a
# strong output, because the weak flop outputs and the nor2 pull-up broke
# the 0.75 ns slew limit over the 435 um between clusters. Each tap on the
# released logic feeds a single cluster.
set flag        [take $flag_cluster sdffr]
set history     [take $flag_cluster sdff]
set mode_act_n  [take $flag_cluster inv]
set flag_out    [take $flag_cluster inv]
set to_mode     [take $flag_cluster nor2]
set to_oct      [take $flag_cluster nor2]
set change      [take $flag_cluster mux2]
set next_gate   [take $flag_cluster nand2]
set set_gate    [take $flag_cluster nand2]

set flag_in     [take $read_cluster inv]
set data_n      [take $read_cluster inv]
set clear_gate  [take $read_cluster nor2]
set keep_gate   [take $read_cluster nor2]
set write_gate  [take $read_cluster nand2]
set keep_n_gate [take $read_cluster nand2]
set read_mux    [take $read_cluster mux2]

set arm_low     [take $low_cluster sdffr]
set armed_gate  [take $low_cluster inv]
set low_next    [take $low_cluster nand2]
set armed_n     [take $low_cluster nand2]

set arm_high    [take $high_cluster sdffr]
set arm_high_n  [take $high_cluster inv]
set high_next   [take $high_cluster mux2]

# New nets
foreach name {
  flag flag_n flag_copy flag_next history_n mode_act_n mode_reached oct_reached
  change set_n write_n hwdata10_n clear keep keep_n read10 read_high
  arm_low arm_low_next arm_high arm_high_n arm_high_next armed armed_n
  high_high
} {
  set signal($name) [new_net switched_$name]
}
wire [$block findInst spare_${read_cluster}_tie] HI $signal(read_high)
wire [$block findInst spare_${high_cluster}_tie] HI $signal(high_high)

# MODE_ACT history, kept inverted so that MODE_ACT itself has only two
# loads on this side, and the change to the requested mode
wire $history    D   $signal(mode_act_n)
wire $history    Q   $signal(history_n)
wire $mode_act_n A   $tap(mode_act)
wire $mode_act_n Y   $signal(mode_act_n)
wire $to_mode    A   $signal(mode_act_n)
wire $to_mode    B   $tap(mode_n)
wire $to_mode    Y   $signal(mode_reached)
wire $to_oct     A   $tap(mode_act)
wire $to_oct     B   $tap(mode)
wire $to_oct     Y   $signal(oct_reached)
wire $change     A0  $signal(oct_reached)
wire $change     A1  $signal(mode_reached)
wire $change     S   $signal(history_n)
wire $change     X   $signal(change)
wire $set_gate   A   $signal(armed)
wire $set_gate   B   $signal(change)
wire $set_gate   Y   $signal(set_n)

# W1C clear of STATUS bit 10, from the write strobe and the read select
wire $write_gate A   $tap(write_now)
wire $write_gate B   $tap(status_read)
wire $write_gate Y   $signal(write_n)
wire $data_n     A   $tap(hwdata10)
wire $data_n     Y   $signal(hwdata10_n)
wire $clear_gate A   $signal(write_n)
wire $clear_gate B   $signal(hwdata10_n)
wire $clear_gate Y   $signal(clear)

# Sticky flag, set winning over the clear
wire $flag_out    A  $signal(flag)
wire $flag_out    Y  $signal(flag_n)
wire $flag_in     A  $signal(flag_n)
wire $flag_in     Y  $signal(flag_copy)
wire $keep_gate   A  $signal(flag_n)
wire $keep_gate   B  $signal(clear)
wire $keep_gate   Y  $signal(keep)
wire $keep_n_gate A  $signal(keep)
wire $keep_n_gate B  $signal(read_high)
wire $keep_n_gate Y  $signal(keep_n)
wire $next_gate   A  $signal(set_n)
wire $next_gate   B  $signal(keep_n)
wire $next_gate   Y  $signal(flag_next)
wire $flag        D  $signal(flag_next)
wire $flag        Q  $signal(flag)

# Read data: the select of STATUS picks the flag, since the released
# hrdata[10] logic reads zero there
wire $read_mux   A0  $tap(read10)
wire $read_mux   A1  $signal(flag_copy)
wire $read_mux   S   $tap(status_read)
wire $read_mux   X   $signal(read10)
wire $output_buffer A $signal(read10)

# Arm counter: 0, 1, 2, then 3 for good
wire $arm_low    D   $signal(arm_low_next)
wire $arm_low    Q   $signal(arm_low)
wire $arm_high   D   $signal(arm_high_next)
wire $arm_high   Q   $signal(arm_high)
wire $arm_high_n A   $signal(arm_high)
wire $arm_high_n Y   $signal(arm_high_n)
wire $low_next   A   $signal(arm_high_n)
wire $low_next   B   $signal(arm_low)
wire $low_next   Y   $signal(arm_low_next)
wire $high_next  A0  $signal(arm_high)
wire $high_next  A1  $signal(high_high)
wire $high_next  S   $signal(arm_low)
wire $high_next  X   $signal(arm_high_next)
wire $armed_n    A   $signal(arm_high)
wire $armed_n    B   $signal(arm_low)
wire $armed_n    Y   $signal(armed_n)
wire $armed_gate A   $signal(armed_n)
wire $armed_gate Y   $signal(armed)

# Clocks and resets
foreach inst [list $flag $history $arm_low $arm_high] {
  clock_and_reset $inst
}
