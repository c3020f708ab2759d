# ============================================================================
# antigua_rsmp_events.toml
# Sign-off configuration of release 5.2 (close events)
# ============================================================================

include = ["signoff/antigua_rsmp_altmem.limits.toml"]
design  = "designs/antigua_rsmp_events.json"

# The sources are release 5.0's with the REVISION and close-event patches,
# made by make events-src. The final layout is the ECO stage's, laid out
# afresh on release 5.0's floorplan; the timing run that feeds that stage
# reads the events variant.
[vars]
work    = "build/flow"
variant = "events_eco"

[files]
synth = "build/events/synth/antigua_rsmp.v"
def   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.def"
gds   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Release 5.0's ports, pins and outline
# ----------------------------------------------------------------------------

# A chip that holds release 5.0 or 5.1 takes release 5.2 in the same slot.
[frozen]
start  = "$work/results/sky130hd/antigua_rsmp/altmem_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "Release 5.2 is laid out afresh on release 5.0's floorplan. Its ports, pin shapes, their order along each edge and its outline stay those of release 5.0's final layout, which release 5.1 kept, so that the chip's wiring to the block does not change."

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Release 4.0's constraints. The SRAM has a view for each corner, so the
# 10% derate of the old macro's typical-only view is left out.
[[mode]]
name = "oct"
sdc  = ["constraints/altmem/oct.sdc"]

[[mode]]
name = "lidar"
sdc  = ["constraints/altmem/lidar.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/altmem/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/altmem/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In oct and
# lidar they carry no function and take the ADC budget of the mode, 4.0 ns
# at the grade's 10 ns, so that every port stays timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["oct"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["lidar"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Views derived at build time from the kit's files by flow/altmem_views.py:
# the LEF with the technology's layer names and the GDS's whole extent
# blocked, and Liberty without the unused wmask1 bus. The slow role takes
# the slow-process view scaled by the cells' ss to tt delay ratio.
#
# The bench's own model of the SRAM stands in for the kit's. It holds read
# data to the falling edge, as the Liberty times it, and fails on a clock
# edge at a port that is not selected.
[[macro]]
name  = "sram_1rw1r_32_256_8_sky130"
lef   = "$work/sram_altmem/sram_1rw1r_32_256_8_sky130.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sram_1rw1r_32_256_8_sky130.gds"
lib   = { slow = "$work/sram_altmem/sram_1rw1r_32_256_8_sky130_slow.lib", typical = "$work/sram_altmem/sram_1rw1r_32_256_8_sky130_typical.lib", fast = "$work/sram_altmem/sram_1rw1r_32_256_8_sky130_fast.lib" }
model = ["build/events/src/tb/rsmp_tb_sram.sv"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/din0*"]
reason = "The SRAM views limit these pins to 0.04 ns, below what any cell gives at ss. They are held to the 0.75 ns bound of the SDC instead."

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped and the six chains stitched in layout, which rewires scan_in and scan_out. Shift is tested apart."

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latch where chain 5 passes from the hclk tree to the clk_core tree, so that shift holds across the two trees' insertion"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot"]
reason = "AHB-Lite inputs that the slave ignores, as the interface document states"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "Every transfer is a word, so the byte offset is not decoded, and htrans[1] alone marks an active transfer (BUSY is served as IDLE)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["u_clkmux.mux_oct_pass", "u_clkmux.mux_lid_active"]
to     = ["u_ahb.u_status_sync.meta_q", "u_ahb.u_core.u_mode_sync.meta_q"]
reason = "The active mode is the AND of a flag from each leg of the clock mux. Only one of them changes at a time during a switch, so the gate feeds the hclk and clk_core synchronizers without a glitch."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ctrl_en", "u_ahb.ctrl_mode", "u_ahb.apply_req", "u_ahb.coef_req",
          "u_ahb.u_core.apply_ack", "u_ahb.u_core.coef_ack", "u_ahb.u_core.core_free",
          "u_ahb.u_core.event_req", "u_ahb.event_ack", "u_search.core_stopped",
          "u_clkmux.mux_oct_pass", "u_clkmux.mux_lid_pass", "u_clkmux.mux_lid_parked"]
reason = "Level and handshake controls between hclk, clk_core and the two legs of the clock mux, each into a two-stage synchronizer of its reader's clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.apply_step", "u_ahb.apply_start", "u_ahb.apply_points", "u_ahb.apply_set"]
reason = "The applied settings stay stable while the apply request is raised, and the search takes them only once that request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.host_write", "u_ahb.host_addr", "u_ahb.host_wdata"]
reason = "A coefficient access holds address, data and direction until the core acknowledges, and the core uses them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_core.event_overrun", "u_ahb.u_core.event_short"]
reason = "The close bits are loaded with the event request and held until its acknowledge returns, and hclk reads them only once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_core.core_rdata"]
reason = "Read data is held from the core's acknowledge until the request falls, and hclk samples it only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "hresetn"]
to     = ["u_clkmux.mux_oct_sync.meta_q", "u_clkmux.mux_lid_sync.meta_q"]
modes  = ["oct", "lidar"]
reason = "Power-on acts on the clock mux as a request for OCT mode, which each leg takes through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["oct", "lidar"]
reason = "Core reset, asserted asynchronously and released through the core and power-on reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_por_rstsync.u_sync.meta_q", "u_por_rstsync.u_sync.sync_q"]
modes  = ["oct", "lidar"]
reason = "Together with rst_n it forms the power-on reset, which reaches clk_core through the power-on reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_rstsync.u_sync.sync_q"]
modes  = ["oct", "lidar"]
reason = "The synchronized core reset reaches STATUS.CORE_RESET through a synchronizer. No hclk register takes it as a reset."

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------

# The chip's met5 straps meet the block's at the level's own core edges, so
# each strap is fed at both of its ends (x 10.12 and 2560.82 um, 3.2 um
# wide).
[power]
sources.VDD = [
  ["met5",   11.72,   38.08], ["met5", 2559.22,   38.08],
  ["met5",   11.72,   65.28], ["met5", 2559.22,   65.28],
  ["met5",   11.72,   92.48], ["met5", 2559.22,   92.48],
  ["met5",   11.72,  119.68], ["met5", 2559.22,  119.68],
  ["met5",   11.72,  146.88], ["met5", 2559.22,  146.88],
  ["met5",   11.72,  174.08], ["met5", 2559.22,  174.08],
  ["met5",   11.72,  201.28], ["met5", 2559.22,  201.28],
  ["met5",   11.72,  228.48], ["met5", 2559.22,  228.48],
  ["met5",   11.72,  255.68], ["met5", 2559.22,  255.68],
  ["met5",   11.72,  282.88], ["met5", 2559.22,  282.88],
  ["met5",   11.72,  310.08], ["met5", 2559.22,  310.08],
  ["met5",   11.72,  337.28], ["met5", 2559.22,  337.28],
  ["met5",   11.72,  364.48], ["met5", 2559.22,  364.48],
  ["met5",   11.72,  391.68], ["met5", 2559.22,  391.68],
  ["met5",   11.72,  418.88], ["met5", 2559.22,  418.88],
  ["met5",   11.72,  446.08], ["met5", 2559.22,  446.08],
  ["met5",   11.72,  473.28], ["met5", 2559.22,  473.28],
  ["met5",   11.72,  500.48], ["met5", 2559.22,  500.48],
  ["met5",   11.72,  527.68], ["met5", 2559.22,  527.68],
  ["met5",   11.72,  554.88], ["met5", 2559.22,  554.88],
  ["met5",   11.72,  582.08], ["met5", 2559.22,  582.08],
  ["met5",   11.72,  609.28], ["met5", 2559.22,  609.28],
  ["met5",   11.72,  636.48], ["met5", 2559.22,  636.48],
  ["met5",   11.72,  663.68], ["met5", 2559.22,  663.68],
  ["met5",   11.72,  690.88], ["met5", 2559.22,  690.88],
  ["met5",   11.72,  718.08], ["met5", 2559.22,  718.08],
  ["met5",   11.72,  745.28], ["met5", 2559.22,  745.28],
  ["met5",   11.72,  772.48], ["met5", 2559.22,  772.48],
  ["met5",   11.72,  799.68], ["met5", 2559.22,  799.68],
  ["met5",   11.72,  826.88], ["met5", 2559.22,  826.88],
  ["met5",   11.72,  854.08], ["met5", 2559.22,  854.08],
  ["met5",   11.72,  881.28], ["met5", 2559.22,  881.28],
  ["met5",   11.72,  908.48], ["met5", 2559.22,  908.48],
  ["met5",   11.72,  935.68], ["met5", 2559.22,  935.68],
  ["met5",   11.72,  962.88], ["met5", 2559.22,  962.88],
  ["met5",   11.72,  990.08], ["met5", 2559.22,  990.08],
  ["met5",   11.72, 1017.28], ["met5", 2559.22, 1017.28],
  ["met5",   11.72, 1044.48], ["met5", 2559.22, 1044.48],
  ["met5",   11.72, 1071.68], ["met5", 2559.22, 1071.68],
  ["met5",   11.72, 1098.88], ["met5", 2559.22, 1098.88],
  ["met5",   11.72, 1126.08], ["met5", 2559.22, 1126.08],
  ["met5",   11.72, 1153.28], ["met5", 2559.22, 1153.28],
  ["met5",   11.72, 1180.48], ["met5", 2559.22, 1180.48],
  ["met5",   11.72, 1207.68], ["met5", 2559.22, 1207.68]
]
sources.VSS = [
  ["met5",   11.72,   24.48], ["met5", 2559.22,   24.48],
  ["met5",   11.72,   51.68], ["met5", 2559.22,   51.68],
  ["met5",   11.72,   78.88], ["met5", 2559.22,   78.88],
  ["met5",   11.72,  106.08], ["met5", 2559.22,  106.08],
  ["met5",   11.72,  133.28], ["met5", 2559.22,  133.28],
  ["met5",   11.72,  160.48], ["met5", 2559.22,  160.48],
  ["met5",   11.72,  187.68], ["met5", 2559.22,  187.68],
  ["met5",   11.72,  214.88], ["met5", 2559.22,  214.88],
  ["met5",   11.72,  242.08], ["met5", 2559.22,  242.08],
  ["met5",   11.72,  269.28], ["met5", 2559.22,  269.28],
  ["met5",   11.72,  296.48], ["met5", 2559.22,  296.48],
  ["met5",   11.72,  323.68], ["met5", 2559.22,  323.68],
  ["met5",   11.72,  350.88], ["met5", 2559.22,  350.88],
  ["met5",   11.72,  378.08], ["met5", 2559.22,  378.08],
  ["met5",   11.72,  405.28], ["met5", 2559.22,  405.28],
  ["met5",   11.72,  432.48], ["met5", 2559.22,  432.48],
  ["met5",   11.72,  459.68], ["met5", 2559.22,  459.68],
  ["met5",   11.72,  486.88], ["met5", 2559.22,  486.88],
  ["met5",   11.72,  514.08], ["met5", 2559.22,  514.08],
  ["met5",   11.72,  541.28], ["met5", 2559.22,  541.28],
  ["met5",   11.72,  568.48], ["met5", 2559.22,  568.48],
  ["met5",   11.72,  595.68], ["met5", 2559.22,  595.68],
  ["met5",   11.72,  622.88], ["met5", 2559.22,  622.88],
  ["met5",   11.72,  650.08], ["met5", 2559.22,  650.08],
  ["met5",   11.72,  677.28], ["met5", 2559.22,  677.28],
  ["met5",   11.72,  704.48], ["met5", 2559.22,  704.48],
  ["met5",   11.72,  731.68], ["met5", 2559.22,  731.68],
  ["met5",   11.72,  758.88], ["met5", 2559.22,  758.88],
  ["met5",   11.72,  786.08], ["met5", 2559.22,  786.08],
  ["met5",   11.72,  813.28], ["met5", 2559.22,  813.28],
  ["met5",   11.72,  840.48], ["met5", 2559.22,  840.48],
  ["met5",   11.72,  867.68], ["met5", 2559.22,  867.68],
  ["met5",   11.72,  894.88], ["met5", 2559.22,  894.88],
  ["met5",   11.72,  922.08], ["met5", 2559.22,  922.08],
  ["met5",   11.72,  949.28], ["met5", 2559.22,  949.28],
  ["met5",   11.72,  976.48], ["met5", 2559.22,  976.48],
  ["met5",   11.72, 1003.68], ["met5", 2559.22, 1003.68],
  ["met5",   11.72, 1030.88], ["met5", 2559.22, 1030.88],
  ["met5",   11.72, 1058.08], ["met5", 2559.22, 1058.08],
  ["met5",   11.72, 1085.28], ["met5", 2559.22, 1085.28],
  ["met5",   11.72, 1112.48], ["met5", 2559.22, 1112.48],
  ["met5",   11.72, 1139.68], ["met5", 2559.22, 1139.68],
  ["met5",   11.72, 1166.88], ["met5", 2559.22, 1166.88],
  ["met5",   11.72, 1194.08], ["met5", 2559.22, 1194.08]
]
