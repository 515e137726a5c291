include = "signoff/rawenc_plane.limits.toml"
design = "designs/rawenc_plane.json"

[files]
synth = "build/plane/results/ihp-sg13g2/rawenc_plane/base/1_2_yosys.v"
odb = "build/plane/results/ihp-sg13g2/rawenc_plane/base/6_final.odb"
gds = "build/plane/results/ihp-sg13g2/rawenc_plane/base/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a top register stage that the top already bypasses in test mode, so nothing inside reads test_mode"
