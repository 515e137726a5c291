SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SIGNOFF_JOBS ?= 8

# Yosys's abc hangs under a long TMPDIR.
export TMPDIR := /tmp

ORFS_PLANE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/plane/config.mk \
             WORK_HOME=$(CURDIR)/build/plane NUM_CORES=$(THREADS)
ORFS_TOP   = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
             WORK_HOME=$(CURDIR)/build/top NUM_CORES=$(THREADS)

PLANE_RESULTS = build/plane/results/ihp-sg13g2/rawenc_plane/base
TOP_RESULTS   = build/top/results/ihp-sg13g2/rawenc_top/base

.PHONY: help ci model-test function-plane function-top bench-plane bench-top \
        plane-synth plane-gp plane-place check-floorplan-plane early-plane \
        plane-abstract top-synth top-place top-image early-top \
        scan-shift-plane scan-shift-top mbist-netlist four-state-rtl four-state-netlist

help:
	@echo "make ci                 the landing checks (CI runs this)"
	@echo "make model-test         reference model self-test"
	@echo "make function-plane     signoff lock, design, bench and mutants of the partition"
	@echo "make function-top       the same for the top"
	@echo "make plane-gp           partition flow through global placement"
	@echo "make plane-place        partition flow through detailed placement, with its checks"
	@echo "make top-synth          top synthesis with the partitions as black boxes"
	@echo "make top-place          top flow through detailed placement"
	@echo "make signoff            both levels to GDS, whole sign-off and own checks (hours)"
	@echo "make handoff            hand-off views of both levels in build/handoff"
	@echo "make images             layout pictures of the routed partition and top in runs/"
	@echo "make worst-paths        worst three setup and hold paths of each mode and corner, from both sign-offs"
	@echo "make antenna-gds-plane  the kit's antenna rules on the partition's final GDS, macros included (also -top)"

build:
	mkdir -p build

# LANDING CHECKS
ci: | build
	scripts/ci.sh

model-test:
	python3 model/selftest.py

# FUNCTION
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-plane: | build
	signoff run signoff/rawenc_plane.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function-plane

coverage-plane: | build
	signoff run signoff/rawenc_plane.toml --only lock,design,coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage-plane

function-top: | build
	signoff run signoff/rawenc_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function-top

bench-plane:
	$(MAKE) function-plane FUNCTION_CHECKS=lock,design,bench

bench-top:
	$(MAKE) function-top FUNCTION_CHECKS=lock,design,bench

# PARTITION FLOW
plane-synth: | build
	$(ORFS_PLANE) synth

plane-gp: | build
	flow/scripts/check_plane_place.sh gp

plane-place: | build
	flow/scripts/check_plane_place.sh place

check-floorplan-plane:
	$(ORFS_PLANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early-plane: | build
	signoff run signoff/rawenc_plane.toml --early $(PLANE_RESULTS)/3_3_place_gp.odb --out build/signoff/early-plane

# The top places against an abstract of the placed partition until the
# routed one exists.
plane-abstract: | build
	ABSTRACT_ODB=$(PLANE_RESULTS)/3_3_place_gp.odb ABSTRACT_LEF=$(PLANE_RESULTS)/rawenc_plane.lef \
	  openroad -no_init -exit flow/scripts/plane_abstract.tcl

# TOP FLOW
# The top's synthesis database reads the partition's abstract, so the
# placed partition gives one first.
# Without the routed partition's views (as in CI), the top reads the abstract
# of the placed partition.
PLANE_VIEW_LEF = build/plane/views/rawenc_plane.lef

top-synth: | build
	if [ -f $(PLANE_VIEW_LEF) ]; then \
	  $(ORFS_TOP) synth; \
	else \
	  test -f $(PLANE_RESULTS)/rawenc_plane.lef || $(MAKE) plane-abstract; \
	  $(ORFS_TOP) synth PLANE_LEF=$(CURDIR)/$(PLANE_RESULTS)/rawenc_plane.lef; \
	fi

top-place: | build
	$(ORFS_TOP) synth
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/pdn.tcl RUN_LOG_NAME_STEM=2_pdn
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/place.tcl RUN_LOG_NAME_STEM=3_place
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_floorplan_check.tcl RUN_LOG_NAME_STEM=check

top-image:
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=build/top/rawenc_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/scripts/top_layout_image.tcl

early-top: | build
	signoff run signoff/rawenc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early-top

# The top's own stages run in sequence. After the stage sync, a stage whose
# database is missing is run, with every stage after it.
TOP_RESULTS_DIR = build/top/results/ihp-sg13g2/rawenc_top/base
# Each stage is recorded as soon as it ends, so that a run stopped part way
# resumes from the last whole stage.
top_stage = (test -f $(TOP_RESULTS_DIR)/$(1) || \
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(1))) && \
	$(STAGES) record top base

top-final: plane-final | build
	$(STAGES) sync top base
	$(MAKE) top-synth
	$(STAGES) record top base
	$(call top_stage,2_floorplan.odb,flow/top/floorplan.tcl)
	$(call top_stage,2_pdn.odb,flow/top/pdn.tcl)
	$(call top_stage,3_place.odb,flow/top/place.tcl)
	$(call top_stage,4_cts.odb,flow/top/cts.tcl)
	$(call top_stage,5_1_grt.odb,flow/top/global_route.tcl)
	$(call top_stage,5_2_route.odb,flow/top/detail_route.tcl)
	test -f $(TOP_RESULTS_DIR)/5_4_eco.odb || $(MAKE) top-eco
	$(STAGES) record top base
	$(call top_stage,6_final.odb,flow/top/finish.tcl)
	test -f $(TOP_RESULTS_DIR)/6_final.gds || $(ORFS_TOP) do-gds
	$(STAGES) record top base

# The ECO repairs the routed top against sign-off's own extraction of the
# routed database, which is finished and extracted first.
TOP_ECO_PARASITICS = build/top/eco_parasitics
top-eco: | build
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/finish.tcl RUN_LOG_NAME_STEM=6_final_pre_eco \
	  TOP_FINISH_INPUT=5_2_route.odb TOP_FINISH_OUTPUT=6_final_pre_eco
	rm -rf $(TOP_ECO_PARASITICS)
	signoff run signoff/rawenc_top.toml -D final=6_final_pre_eco --only parasitics --out $(TOP_ECO_PARASITICS)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_OUTPUT=5_4_eco.odb \
	  ECO_SOURCE_ODB=$(CURDIR)/$(TOP_RESULTS_DIR)/6_final_pre_eco.odb \
	  ECO_PARASITICS=$(CURDIR)/$(TOP_ECO_PARASITICS)/parasitics

# OWN CHECKS
PLANE_FINAL ?= build/plane/results/ihp-sg13g2/rawenc_plane/eco/6_final.odb
TOP_FINAL   ?= $(TOP_RESULTS)/6_final.odb
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

scan-shift-plane:
	scripts/scan_shift.sh plane $(PLANE_FINAL)

scan-shift-top:
	scripts/scan_shift.sh top $(TOP_FINAL) $(PLANE_FINAL)

mbist-netlist:
	scripts/mbist_netlist.sh $(TOP_FINAL) $(PLANE_FINAL)

four-state-rtl:
	scripts/four_state.sh rtl

four-state-netlist:
	scripts/four_state.sh netlist $(TOP_NETLIST)

# PARTITION BACK END
# The routed partition is its own flow variant, so that CI's placement of
# the base variant never meets it.
ORFS_PLANE_FULL = $(ORFS_PLANE) FLOW_VARIANT=full

STAGES = python3 flow/scripts/stages.py
ECO_PARASITICS = build/plane/eco_parasitics

# The flow's own steps, each recorded as soon as it ends.
PLANE_STEPS = synth floorplan place cts route finish

plane-route: | build
	$(STAGES) sync plane full
	for step in $(PLANE_STEPS); do \
	  $(ORFS_PLANE_FULL) $$step && $(STAGES) record plane full || exit 1; \
	done

# The ECO repairs the routed partition against sign-off's own extraction of
# it, so sign-off's parasitics of the full variant come first.
plane-eco: plane-route
	$(STAGES) sync plane-eco eco
	if [ ! -f build/plane/results/ihp-sg13g2/rawenc_plane/eco/6_final.gds ]; then \
	  rm -rf $(ECO_PARASITICS) && \
	  signoff run signoff/rawenc_plane.toml -D variant=full --only parasitics --out $(ECO_PARASITICS) && \
	  flow/plane/eco.sh full $(ECO_PARASITICS)/parasitics; \
	fi
	$(STAGES) record plane-eco eco

plane-views: plane-eco
	$(STAGES) sync plane-views views
	test -f build/plane/views/rawenc_plane_slow.lib || flow/scripts/plane_views.sh eco
	$(STAGES) record plane-views views

plane-final: plane-views

signoff-plane: | build
	signoff run signoff/rawenc_plane.toml -j $(SIGNOFF_JOBS) --out build/signoff/rawenc_plane

# OWN SIGN-OFF CHECKS
# Each reads the sign-off output folders build/signoff/rawenc_top and
# build/signoff/rawenc_plane of a whole run.
.PHONY: flat-timing clock-slew ir-em clock-trunk utilization signoff

flat-timing:
	scripts/flat_timing.sh top --jobs 3

# Reads the clock slews of the flat timing sessions.
clock-slew:
	scripts/clock_slew.sh

ir-em:
	python3 scripts/ir_em.py

clock-trunk:
	scripts/clock_trunk.sh

utilization:
	scripts/utilization.sh

# The kit's antenna rules on each level's final GDS, with the metal and gates
# inside the macros, which sign-off's antenna check does not see.
.PHONY: antenna-gds-plane antenna-gds-top
ANTENNA_THREADS ?= 2

antenna-gds-plane:
	scripts/antenna_gds.sh plane --threads $(ANTENNA_THREADS)

antenna-gds-top:
	scripts/antenna_gds.sh top --threads $(ANTENNA_THREADS)

# HAND-OFF
# GDS, netlist, LEF, Liberty and SPEF of each corner and SDC of each mode of
# the top, the partition's views, and the IR and EM figures of make ir-em,
# in build/handoff.
.PHONY: handoff
handoff: | build
	flow/scripts/handoff.sh

# WORST PATHS
# The three worst setup and hold paths of each mode and corner of a whole
# sign-off run at both levels, for the run records.
PATHS_PREFIX ?= runs/paths
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py build/signoff/rawenc_plane >$(PATHS_PREFIX)_rawenc_plane.txt
	python3 scripts/worst_paths.py build/signoff/rawenc_top >$(PATHS_PREFIX)_rawenc_top.txt

# LAYOUT PICTURES
# The GUI writes full colour, so each picture is cut to 64 colours to stay
# small enough for the README.
PLANE_ODB ?= $(PLANE_FINAL)
TOP_ODB   ?= $(TOP_FINAL)
IMAGE_DIR ?= runs
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -gui -exit flow/scripts/layout_image.tcl

.PHONY: images
images:
	rm -f $(IMAGE_DIR)/rawenc_plane_routed.png $(IMAGE_DIR)/rawenc_top_routed.png
	IMAGE_ODB=$(PLANE_ODB) IMAGE_PNG=$(IMAGE_DIR)/rawenc_plane_routed.png IMAGE_WIDTH=1200 $(LAYOUT_IMAGE)
	IMAGE_ODB=$(TOP_ODB) IMAGE_PNG=$(IMAGE_DIR)/rawenc_top_routed.png IMAGE_WIDTH=1400 \
	  IMAGE_TAPS=signoff/rawenc_top.toml $(LAYOUT_IMAGE)
	convert $(IMAGE_DIR)/rawenc_plane_routed.png +dither -colors 64 PNG8:$(IMAGE_DIR)/rawenc_plane_routed.png
	convert $(IMAGE_DIR)/rawenc_top_routed.png +dither -colors 64 PNG8:$(IMAGE_DIR)/rawenc_top_routed.png

# Rebuilds both levels to GDS, runs the whole sign-off at each level and the
# checks above. It takes hours. With RECORD=1 the sign-off runs renew
# runs/signoff.csv.
signoff: | build
	scripts/signoff.sh
