# ============================================================================
# revision_netlist.tcl
# Spare connections of the REVISION select and read ORs
# ============================================================================

# Only the pins that take a new net leave the tie net. The select's scan
# pins stay tied low, which keeps it out of the chains.
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# ----------------------------------------------------------------------------
# Decode of 0x014
# ----------------------------------------------------------------------------

# page is haddr[10:5] = 0 and transfer a transfer taken in BusIdle or Error2,
# both from the released decode. match = transfer & page & haddr[4] & haddr[2],
# low = ~haddr[3] & ~haddr[11].
set page_nand  [take $decode_cluster nand2]
set bits_nand  [take $decode_cluster nand2]
set match_nor  [take $decode_cluster nor2]
set low_nor    [take $decode_cluster nor2]

wire $page_nand A [net_of $tap(transfer)]
wire $page_nand B [net_of $tap(page)]
wire $bits_nand A [net_of $tap(haddr4)]
wire $bits_nand B [net_of $tap(haddr2)]

set page_n [new_net revision_page_n]
set bits_n [new_net revision_bits_n]
wire $page_nand Y $page_n
wire $bits_nand Y $bits_n

set match [new_net revision_match]
wire $match_nor A $page_n
wire $match_nor B $bits_n
wire $match_nor Y $match

set low [new_net revision_low]
wire $low_nor A [net_of $tap(haddr3)]
wire $low_nor B [net_of $tap(haddr11)]
wire $low_nor Y $low

# ----------------------------------------------------------------------------
# Select
# ----------------------------------------------------------------------------

# next = match ? low : (load ? 0 : select). match implies load, since a
# transfer is only taken with hready high in BusIdle or Error2, so this loads
# the decode on a transfer, clears on any other cycle with load high and
# holds otherwise, as data_sel does.
set select     [take $decode_cluster sdffr]
set load_mux   [take $decode_cluster mux2]
set load_inv   [take $decode_cluster inv]
set hold_mux   [take $hold_cluster mux2]
set select_buf [take $decode_cluster buf]

set select_q [new_net revision_select]
wire $select Q $select_q

# The released load term comes from an inv_1 with four loads, which a
# branch of 77 um to the next cluster took to 0.874 ns of slew at ss. A
# spare inverter beside it drives that branch, and the hold term keeps A0
# on its cluster's tie net (low).
set load_n [new_net revision_load_n]
wire $load_inv A [net_of $tap(load)]
wire $load_inv Y $load_n

set held [new_net revision_held]
wire $hold_mux S  $load_n
wire $hold_mux A1 $select_q
wire $hold_mux X  $held

set next [new_net revision_next]
wire $load_mux S  $match
wire $load_mux A0 $held
wire $load_mux A1 $low
wire $load_mux X  $next

wire $select D       $next
wire $select CLK     [net_of $tap(clock)]
wire $select RESET_B [nearest_reset $select]

# The buffer carries the select to the read cluster
set select_far [new_net revision_select_buffered]
wire $select_buf A $select_q
wire $select_buf X $select_far

# ----------------------------------------------------------------------------
# Read ORs at bits 0, 8 and 10
# ----------------------------------------------------------------------------

# Each OR stands between the released read mux and its output buffer: a
# nor2 and an inverter for bits 0 and 8, and for bit 10 a mux2 that passes
# the tie cell's high output while the select is set
foreach bit {0 8} {
  set gate [take $read_cluster nor2]
  set invert [take $read_cluster inv]
  set port_buffer [inst_of $tap(port$bit)]

  wire $gate A [net_of $tap(read$bit)]
  wire $gate B $select_far
  set inverted [new_net revision_read${bit}_n]
  wire $gate Y $inverted

  wire $invert A $inverted
  set read [new_net revision_read$bit]
  wire $invert Y $read
  wire $port_buffer A $read
}

set gate [take $read_cluster mux2]
set port_buffer [inst_of $tap(port10)]
set high [new_net revision_high]
wire [tie_cell $read_cluster] HI $high
wire $gate S  $select_far
wire $gate A0 [net_of $tap(read10)]
wire $gate A1 $high
set read [new_net revision_read10]
wire $gate X $read
wire $port_buffer A $read
