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

# Macros of the rest of the block, for the top-level testbench
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Top-level testbench, with the tile where it stands in the block
[[extra_bench]]
top      = "fdg_tb"
files    = ["rtl/fdg_pkg.sv", "rtl/fdg_sync.sv", "rtl/fdg_reset_sync.sv",
            "rtl/fdg_sram_64x64.sv", "rtl/fdg_sram_256x64.sv", "rtl/fdg_regs.sv",
            "rtl/fdg_seq.sv", "rtl/fdg_txd.sv", "rtl/fdg_feed.sv", "rtl/fdg_bcast.sv",
            "rtl/fdg_collect.sv", "rtl/fdg.sv",
            "model/fdg_model.sv", "tb/fdg_tb_pkg.sv", "tb/fdg_tb.sv"]
plusargs = ["+test=workload",
            "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
            "+test=extremes", "+test=frames", "+test=registers",
            "+test=core_reset", "+test=cfg_reset",
            "+test=resets +seed=3", "+test=resets +seed=4"]

# Power over the workload's full-rate stream, not its reset and pipeline fill
[power]
workload = "test=workload"
from_ns  = "stream_start_ns"
to_ns    = "stream_end_ns"

# Power target of release 1.2, over the same workload window
[[goal]]
figure = "power_mw"
max    = 31.5
