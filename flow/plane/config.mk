export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rawenc_plane
export DESIGN_NICKNAME = rawenc_plane

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PLANE_DIR := $(PROJECT_ROOT)/flow/plane
export FLOW_SCRIPTS_DIR := $(PROJECT_ROOT)/flow/scripts

# SOURCES
# The file list of designs/rawenc_plane.json wins once it exists. Until then every
# RTL file is read, and slang elaborates only what rawenc_plane instantiates.
DESIGN_JSON := $(PROJECT_ROOT)/designs/rawenc_plane.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  PLANE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT))
else
  PLANE_RTL := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export VERILOG_FILES ?= $(PLANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/rawenc_plane.sdc
export PLANE_SDC := $(SDC_FILE)

# The flow reads the SDC in its implement mode, which keeps scan_en and
# test_mode free so that functional and shift paths are both repaired.
# Sign-off sets the mode itself.
export SIGNOFF_MODE = implement

# MACROS
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps against the slow corner, where setup binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
# No CORE_UTILIZATION: floorplan_size.tcl sets DIE_AREA and CORE_AREA from the
# synthesized netlist before the floorplan is initialized.
export PLANE_UTILIZATION = 0.52
export PLANE_CORE_MARGIN_ROWS = 2
export PLANE_MACRO_HALO = 30
# Width of the core_clk pin on Metal4, twice the top's clock trunk width there.
export PLANE_CLOCK_PIN_WIDTH = 0.8
export PRE_FLOORPLAN_TCL = $(PLANE_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(PLANE_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PLANE_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(PLANE_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = $(PLANE_MACRO_HALO) $(PLANE_MACRO_HALO)
export TAPCELL_TCL = $(PLANE_DIR)/tapcell.tcl
export PDN_TCL = $(PLANE_DIR)/pdn.tcl
export POST_PDN_TCL = $(PLANE_DIR)/pdn_halo.tcl
export PLANE_PDN_HALO = 29
# TopMetal1 strap pitch of one net. No point of a Metal1 rail may lie further
# than this from a via stack.
export PLANE_STRAP_PITCH = 75.6

# PLACEMENT
# Timing-driven global placement is off. It took 8 minutes here against under
# 3, and setup is repaired right after placement.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PLANE_DIR)/place_scan.tcl
export POST_GLOBAL_PLACE_TCL = $(PLANE_DIR)/global_connect.tcl
export POST_RESIZE_TCL = $(PLANE_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PLANE_DIR)/global_connect.tcl

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 1600
export SCAN_NEVER_LAST = *stage1*

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too. It bounds the leaf
# clusters, and the long wires near the root need buffers at a set distance.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(PLANE_DIR)/cts.tcl
export POST_CTS_TCL = $(PLANE_DIR)/post_cts.tcl
export PLANE_CLOCK_ENTRY_BUFFER = sg13g2_buf_16

# Timing repair runs in post_cts.tcl, after the SDC is read again against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# Sign-off times the slow corner with 12% more capacitance than the flow's
# extraction, which cost 0.44 ns of setup in the first routed run. Setup is
# therefore repaired to a margin after the tree and at global routing.
export SETUP_SLACK_MARGIN = 0.3

# The SRAM clock pins hang on a branch of their own, buffered every 400 um
# and leading the registers that drive each SRAM by 1.0 ns at the slow corner
# as placement estimates it. Routing took about 0.2 ns off that lead, which
# lands it near 0.8 ns.
export PLANE_SRAM_CLOCK_BUFFER = sg13g2_buf_16
export PLANE_SRAM_CLOCK_STEP = 400
export PLANE_SRAM_CLOCK_LEAD = 1.0

# ROUTING
# A diode beside every SRAM input pin, this far outside the macro's edge
# (legalization moves it past the halo), and beside every gate that an SRAM
# output drives.
export PRE_GLOBAL_ROUTE_TCL = $(PLANE_DIR)/diodes.tcl
export DIODE_CELL = sg13g2_antennanp
export DIODE_OFFSET = 5

# FILL
# Plain fill only, widest first. The kit's decap cells break rule M1.b, and
# the DRC run time grows with the number of fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPORTS AND CHECKS
# The stock metrics cost half a minute a stage, and the project's own
# scripts report placed timing.
export SKIP_REPORT_METRICS = 1
export PLANE_LIMITS ?= $(PROJECT_ROOT)/signoff/rawenc_plane.limits.toml
export PLACED_SLACK_LIMIT = -0.5
