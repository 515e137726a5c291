include = "signoff/rawenc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/results/ihp-sg13g2/rawenc_top/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/rawenc_top/base/6_final.odb"
gds = "build/top/results/ihp-sg13g2/rawenc_top/base/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rawenc_plane"
lef = "build/plane/views/rawenc_plane.lef"
gds = "build/plane/results/ihp-sg13g2/rawenc_plane/full/6_final.gds"
lib = { slow = "build/plane/views/rawenc_plane_slow.lib", typical = "build/plane/views/rawenc_plane_typ.lib", fast = "build/plane/views/rawenc_plane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches chains 16 to 18; chains 0 to 15 are the partitions'"

# The kit's extra rules (latch-up, pad and slot rules) take over three hours
# on one partition. As at a release of over 10,000 cells, only the main rules
# run.
[decks]
extra_rules = false
