include = "signoff/rawenc_top.limits.toml"
design = "design.json"
patience = 4

# The final database is 6_final, from the ECO. The ECO reads sign-off's own
# parasitics of the database before it (-D final=6_final_pre_eco).
[vars]
final = "6_final"

[files]
synth = "build/top/results/ihp-sg13g2/rawenc_top/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/rawenc_top/base/$final.odb"
gds = "build/top/results/ihp-sg13g2/rawenc_top/base/$final.gds"

# The grid is fed only where the chip's rings cross its TopMetal2, five taps a
# rail, three on the north side and two on the east side. pdn.tcl places
# them and lists them in power_taps.toml beside the database.
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [["TopMetal2", 939.60, 3774.68], ["TopMetal2", 2778.96, 3774.68], ["TopMetal2", 4618.32, 3774.68], ["TopMetal2", 5530.00, 935.26], ["TopMetal2", 5530.00, 2855.26]]
sources.VSS = [["TopMetal2", 939.60, 3790.68], ["TopMetal2", 2778.96, 3790.68], ["TopMetal2", 4618.32, 3790.68], ["TopMetal2", 5546.00, 951.26], ["TopMetal2", 5546.00, 2871.26]]

[[mode]]
name = "func"
sdc = ["flow/sdc/rawenc_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rawenc_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rawenc_top.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

# The SRAM models are the kit's behavioural core inside wrappers of our own,
# whose stuck-at cells the bench sets to see MBIST fail.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "rawenc_plane"
lef = "build/plane/views/rawenc_plane.lef"
gds = "build/plane/results/ihp-sg13g2/rawenc_plane/eco/6_final.gds"
lib = { slow = "build/plane/views/rawenc_plane_slow.lib", typical = "build/plane/views/rawenc_plane_typ.lib", fast = "build/plane/views/rawenc_plane_fast.lib" }

# CLOCK CROSSINGS
# core_clk and link_clk meet only at the output buffer.
[[crossing]]
scheme = "synchroniser"
from = ["u_pbuf.u_bist_ctrl.b_start", "u_pbuf.u_march_b.done", "u_pbuf.u_march_b.fail", "u_pbuf.u_reader.link_ack", "u_pbuf.u_reader.read_gray", "u_pbuf.u_writer0.count_gray", "u_pbuf.u_writer1.count_gray", "u_pbuf.u_status.posted", "u_pbuf.u_reader.status_taken"]
reason = "Gray packet counts and read pointers, the status store's one-bit posted and taken counts, the port B MBIST start, done and fail levels and the link's acknowledge, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_pbuf.u_status.packet_*"]
reason = "the stored status packet is held from the posted count's step until the taken count comes back, and the link reads it only while its synchronized posted count differs from its taken count"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "the core reset pin asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.u_sync.stage1"]
reason = "the link reset pin asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_n[1]", "u_link_reset.stage_n"]
reason = "each side's reset flag asserts at once on the other side and is released through a synchronizer there"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_plane*.scan_in"]
reason = "scan_in[0] to scan_in[15] feed the partitions' chains, whose flops take their functional input while scan_en is held at 0 in func and mbist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches chains 16 to 18; chains 0 to 15 are the partitions'"

# The scan outputs carry no data in functional and MBIST operation, where the
# chain-end gates hold them low. They keep the shift budget, 40% of their
# clock's period (3 ns of link_clk's 7.5 ns at the least).
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The kit's extra rules (latch-up, pad and slot rules) take over three hours
# on one partition. As at a release of over 10,000 cells, only the main rules
# run.
[decks]
extra_rules = false
