export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rawenc_top
export DESIGN_NICKNAME = rawenc_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_ROOT)/flow/top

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
# The partition is a hard block: a black box in synthesis, its abstract in the
# layout. Its Liberty joins the timing once the partition flow has written it.
PLANE_VARIANT ?= base
PLANE_RESULTS ?= $(PROJECT_ROOT)/build/plane/results/ihp-sg13g2/rawenc_plane/$(PLANE_VARIANT)
export PLANE_LEF ?= $(PLANE_RESULTS)/rawenc_plane.lef
PLANE_SLOW_LIB ?= $(wildcard $(PLANE_RESULTS)/rawenc_plane_slow.lib)
PLANE_FAST_LIB ?= $(wildcard $(PLANE_RESULTS)/rawenc_plane_fast.lib)
export SYNTH_BLACKBOXES = rawenc_plane
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_blackbox.tcl

# MACROS
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP_PLANE_MASTER = rawenc_plane
export TOP_BUFFER_MASTER = $(SRAM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PLANE_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
# slang elaborates the partition's RTL even as a black box, so the views of
# the partition's own SRAMs are read as well. Nothing at the top uses them.
SRAMS := $(SRAM) RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(PLANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(PLANE_FAST_LIB)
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
export TOP_EDGE = 40
export TOP_OBUF_CHANNEL = 100
export TOP_OBUF_GAP = 40
export TOP_MACRO_HALO = 10
export TOP_PORT_REGISTER_DEPTH = 15
export TOP_PIN_LAYER_VERTICAL = Metal4
export TOP_PIN_LAYER_HORIZONTAL = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_ENABLE_PORT = scan_en
export SCAN_SWAP_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# POWER GRID
export TOP_RING_WIDTH = 12
export TOP_RING_SPACING = 4
export TOP_TM1_WIDTH = 4
export TOP_TM1_PITCH = 60
export TOP_TM2_WIDTH = 12
export TOP_TM2_PITCH = 60
export TOP_M5_WIDTH = 2
export TOP_M5_PITCH = 20

# PLACEMENT
export PLACE_DENSITY = 0.60
