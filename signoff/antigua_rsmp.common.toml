# ============================================================================
# antigua_rsmp.common.toml
# Modes, budgets and rules of every antigua_rsmp layout
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "oct"
sdc  = ["constraints/oct.sdc"]

[[mode]]
name = "lidar"
sdc  = ["constraints/lidar.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In oct and
# lidar they carry no function, and they get the ADC budget of the mode so
# that every port stays timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["oct"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["lidar"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The layout's run-time LEF gives every input pin its gate area, which the
# kit's LEF lacks, so that the antenna check sees the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$work/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits these pins to 0.04 ns, below what any cell gives at ss. They are held to the 0.75 ns bound of the SDC instead."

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
          "u_ahb.u_core.overrun_toggle", "u_ahb.u_core.short_toggle", "u_search.core_stopped",
          "u_clkmux.mux_oct_pass", "u_clkmux.mux_lid_pass", "u_clkmux.mux_lid_parked"]
reason = "Level and toggle controls between hclk, clk_core and the two legs of the clock mux, each into a two-stage synchronizer of its reader's clock"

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
reason = "The synchronized core reset clears the hclk event path asynchronously and reaches STATUS.CORE_RESET through a synchronizer"
