# Pumori-FDG distance tile: sign-off configuration
include = "signoff/fdg_tile.limits.toml"
design = "designs/fdg_tile.json"

[files]
synth = "build/fdg_tile/1_synth.v"
odb   = "build/fdg_tile/7_final.odb"
gds   = "build/fdg_tile/7_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fdg_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdg_tile_shift.sdc"]

# Port budget given by the top: registers on both sides of every port
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile is fully synchronous and scan needs no test-mode control inside it; the port is kept for the chip's test controller"

# Macros of the rest of the design, for the testbench that tests the tile where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Tile alone, with resets of its own rst_n shorter than the top's
[[extra_bench]]
top      = "fdg_tile_tb"
files    = ["model/fdg_model.sv", "tb/fdg_tb_pkg.sv", "tb/fdg_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Power over the steady stream of the workload run, not its table loading
[power]
workload = "test=workload"
from_ns  = "stream_start_ns"
to_ns    = "stream_end_ns"
