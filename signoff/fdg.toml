# Pumori-FDG top level: sign-off configuration
include = "signoff/fdg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fdg/1_synth.v"
odb   = "build/fdg/7_final.odb"
gds   = "build/fdg/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fdg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdg_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fdg_tile"
lef  = "build/fdg_tile/views/fdg_tile.lef"
gds  = "build/fdg_tile/7_final.gds"
lib  = { slow = "build/fdg_tile/views/fdg_tile_slow_1p08V_125C.lib", typical = "build/fdg_tile/views/fdg_tile_typ_1p20V_25C.lib", fast = "build/fdg_tile/views/fdg_tile_fast_1p32V_m40C.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each into its own domain's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each into a two-flop fdg_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "held on clk_cfg while the request level is high; the core copies them through a clock gate enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
to     = ["u_regs.cfg_rdata"]
reason = "held on clk_core while the acknowledge level is high; the port copies it through a clock gate enabled by the synchronised acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
reason = "scan data reaches the tiles' chains only while scan_en shifts them, in mode shift, where it is timed against the shift clock; in mode func the chains' first flops take their functional inputs"

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power over the steady stream of the workload run, not its table loading
[power]
workload = "test=workload"
from_ns  = "stream_start_ns"
to_ns    = "stream_end_ns"

# Ports that the specification gives no budget: drivers and loads as the
# SDC states them, and the functional budgets held in scan shift as well
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 1.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 1.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "dly_*"
modes     = ["shift"]
output_ns = [0.0, 2.86]
load_ff   = 10

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Power target of release 1.2, over the same workload window
[[goal]]
figure = "power_mw"
max    = 215.0
