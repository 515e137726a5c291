include = "signoff/rawenc_plane.limits.toml"
design = "designs/rawenc_plane.json"

# Patience scales the tools' time-outs, but not the 18 s processor-time
# limit of the mutants' set-aside analysis, which survivor 24 needs about
# 14 s of with nothing beside it.
patience = 2

# The routed run is the full variant, and the ECO on it the eco variant. The
# ECO reads sign-off's own parasitics of the full variant (-D variant=full).
[vars]
variant = "eco"

[files]
synth = "build/plane/results/ihp-sg13g2/rawenc_plane/full/1_2_yosys.v"
odb = "build/plane/results/ihp-sg13g2/rawenc_plane/$variant/6_final.odb"
gds = "build/plane/results/ihp-sg13g2/rawenc_plane/$variant/6_final.gds"

# The ECO adds buffers at pins near their slew or capacitance limit and hold
# buffers, and resizes cells, on the routed database, and
# changes nothing else.
[frozen]
start = "build/plane/results/ihp-sg13g2/rawenc_plane/full/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The partition is fed over its TopMetal1 straps, which are its supply pins,
# so the drop is taken from them and no sources are named.
[power]
mode = "func"
workload = "+test=workload"

[[mode]]
name = "func"
sdc = ["flow/sdc/rawenc_plane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rawenc_plane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/rawenc_plane.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

# The SRAM models are the kit's behavioural core inside wrappers of our own,
# whose stuck-at cells the bench sets to see MBIST fail.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# The output buffer's macro is in the bench's view of the top only.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a top register stage that the top already bypasses in test mode, so nothing inside reads test_mode"

# PORT BUDGETS
# The top registers every partition port next to its own logic, and each
# side gets 4.0 ns of the 10 ns period (doc/interface.rst, port budgets of
# the partition).
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The kit's extra rules (latch-up, pad and slot rules) take over three hours
# on one partition. As at a release of over 10,000 cells, only the main rules
# run.
[decks]
extra_rules = false
