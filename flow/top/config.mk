export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rawenc_top
export DESIGN_NICKNAME = rawenc_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_DIR := $(PROJECT_ROOT)/flow/top

# SOURCES
# The file list of designs/rawenc_top.json wins once it exists. Until then every
# RTL file is read, and slang elaborates only what rawenc_top instantiates.
DESIGN_JSON := $(PROJECT_ROOT)/designs/rawenc_top.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT))
else
  TOP_RTL := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
endif
export VERILOG_FILES ?= $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/rawenc_top.sdc
export TOP_SDC := $(SDC_FILE)

# The flow keeps scan_en and test_mode free, so that both functional and shift
# paths are repaired. Sign-off sets its own mode.
export SIGNOFF_MODE = implement

# PARTITIONS
# The partition is a hard block: a black box in synthesis, and its routed
# views (abstract, Liberty of each corner, GDS) in the layout. Its Liberty
# stays out of the platform's lists, because Yosys would then take the black
# box for a library cell without the NUM_SEGMENTS parameter. The stages from
# the floorplan on read it by these names.
PLANE_VIEWS ?= $(PROJECT_ROOT)/build/plane/views
PLANE_VARIANT ?= eco
PLANE_RESULTS ?= $(PROJECT_ROOT)/build/plane/results/ihp-sg13g2/rawenc_plane/$(PLANE_VARIANT)
export PLANE_LEF ?= $(PLANE_VIEWS)/rawenc_plane.lef
export PLANE_SLOW_LIB ?= $(PLANE_VIEWS)/rawenc_plane_slow.lib
export PLANE_FAST_LIB ?= $(PLANE_VIEWS)/rawenc_plane_fast.lib
export PLANE_TYP_LIB ?= $(PLANE_VIEWS)/rawenc_plane_typ.lib
PLANE_GDS ?= $(PLANE_RESULTS)/6_final.gds
export SYNTH_BLACKBOXES = rawenc_plane
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_blackbox.tcl

# MACROS
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP_PLANE_MASTER = rawenc_plane
export TOP_BUFFER_MASTER = $(SRAM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PLANE_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PLANE_GDS)
# slang elaborates the partition's RTL even as a black box, so the views of
# the partition's own SRAMs are read as well. Nothing at the top uses them.
SRAMS := $(SRAM) RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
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
# ABC maps for the faster of the two clocks.
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The die is the L of the plan, drawn by floorplan.tcl from the partition side.
# These settings are read by the project's own stages.
export TOP_CORE_MARGIN = 4
export TOP_CHANNEL = 40
export TOP_SPINE = 120
# Cells may stand this far, in um, ahead of the pins at the spine's tunnel.
export TOP_TUNNEL_MARGIN = 50
export TOP_EDGE = 40
export TOP_OBUF_CHANNEL = 100
export TOP_OBUF_GAP = 40
export TOP_MACRO_HALO = 10
export TOP_PORT_REGISTER_DEPTH = 15
export TOP_PIN_LAYER_VERTICAL = Metal4
export TOP_PIN_LAYER_HORIZONTAL = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# SCAN
# Chains 0 to 15 are the partitions'. The top's core_clk flops take chains 16
# and 17, its link_clk flops chain 18. None may be longer than a partition
# chain, 1,823 flops at 7,291 flops in four chains.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_GROUPS = core_clk 16 2 link_clk 18 1
export SCAN_MAX_LENGTH = 1825
export SCAN_NEVER_LAST = *stage1*
export SCAN_SWAP_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_STITCH_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# POWER GRID
export TOP_RING_WIDTH = 12
export TOP_RING_SPACING = 4
export TOP_TM1_WIDTH = 4
export TOP_TM1_PITCH = 60
export TOP_TM2_WIDTH = 12
export TOP_TM2_PITCH = 60
export TOP_M5_WIDTH = 2
export TOP_M5_PITCH = 20
export TOP_RAIL_CUT_MARGIN = 1

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too. It bounds the leaf
# clusters, and the long wires near the root need buffers at a set distance.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# The trunks and branches to the partitions, the output buffer and the roots
# of the register trees are built by cts.tcl from these cells, with a buffer
# at least every TOP_CLOCK_STEP um and the first one TOP_CLOCK_SPREAD um from
# the branch's start. Registers are grouped in regions of at most
# TOP_CLOCK_REGION um, each with a tree of its own.
export TOP_CLOCK_BUFFER = sg13g2_buf_16
export TOP_CLOCK_DELAY_BUFFER = sg13g2_buf_2
export TOP_CLOCK_STEP = 400
export TOP_CLOCK_PIN_OFFSET = 15
export TOP_CLOCK_SPREAD = 40
export TOP_CLOCK_TOLERANCE = 0.03
export TOP_CLOCK_REGION = 800
# The core_clk trunk to the partitions is drawn by trunk_wires.tcl as fixed
# wires, since the router narrows a ruled net at every pin. Its Metal4 stubs
# are as wide as the partition clock pin, and its buffers keep
# TOP_TRUNK_PADDING um on each side free of other cells. The feed from the
# port to the hub, whose last segment drives the four hub buffers, has a
# repeater at least every TOP_TRUNK_STEP um, and each arm has one halfway,
# so that the drawn segments keep within the SDC's clock slew limit at the
# slow corner.
export TOP_TRUNK_STEP = 700
export TOP_TRUNK_STUB_WIDTH = 0.8
export TOP_TRUNK_PADDING = 2
# Resistance (kohm/um) and capacitance (pF/um) of the trunk's Metal5 wires
# in the extraction, for the clock tree stage's estimates.
export TOP_TRUNK_RESISTANCE = 4.4e-4
export TOP_TRUNK_CAPACITANCE = 0.8e-4
# The output buffer's macros need about 1 ns of input hold at the slow corner,
# so their clock pins lead the registers by that much.
export TOP_SRAM_CLOCK_LEAD = 1.0
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
# A diode beside every block input pin, this far outside the block's edge,
# and beside every gate that a block drives.
export DIODE_CELL = sg13g2_antennanp
export DIODE_OFFSET = 5

# FILL
# Plain fill only, widest first. The kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# The routed database is repaired against sign-off's own extraction of it
# (eco.tcl), and the final database is finished from the ECO's result.
export TOP_FINISH_INPUT ?= 5_4_eco.odb
export TOP_FINISH_OUTPUT ?= 6_final

# Nets near their slew or capacitance limit in the extraction are cut by
# buffers until they would reach this fraction of the limit.
export TOP_ECO_SLEW_TARGET = 0.6
export TOP_ECO_SLEW_BUFFER = sg13g2_buf_8
export TOP_ECO_PORT_BUFFER = sg13g2_buf_4
# A net is cut from this fraction of its limit on, since nets that are
# routed again can come out longer.
export TOP_ECO_LIMIT_FRACTION = 0.9
# Sign-off limits clock slew to 150 ps at the typical corner, which is about
# 190 ps at the slow corner.
export TOP_ECO_CLOCK_SLEW = 0.18
# Passes of edits, routing and extraction; the last one only reads.
export TOP_ECO_PASSES = 4
# repair_design judges new nets by wire load models, and with a margin of
# 20% it buffered nets between 80% and 90% of their limits, whose new wires
# then routed far over them. The cuts above take what is near a limit, so
# repair_design keeps a small margin and mends fanout and what is left.
export TOP_ECO_SLEW_MARGIN = 5
export TOP_ECO_CAP_MARGIN = 5
export TOP_ECO_SETUP_MARGIN = 0.1
export TOP_ECO_HOLD_MARGIN = 0.05
