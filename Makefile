# Physical flow of plt_search

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# Design and folders
DESIGN_JSON ?= design.json
FLOW_OUT ?= build/flow
FLOW_REPORTS := $(FLOW_OUT)/reports
FLOW_LOGS := $(FLOW_OUT)/logs
VIEWS := build/views
FLOORPLAN_SETTINGS ?= flow/floorplan.json
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export DESIGN_TOP FLOW_OUT FLOW_REPORTS FLOORPLAN_SETTINGS RTL_FILES

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
ROLES := slow typical fast
MACRO_LIBS := $(foreach role,$(ROLES),$(foreach macro,$(MACROS),$(VIEWS)/$(macro)_$(role).lib))
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_slow.lib)
SS_LIBS := $(call cell_libs,SS) $(SLOW_MACRO_LIBS)
FF_LIBS := $(call cell_libs,FF) $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_fast.lib)
TT_LIBS := $(call cell_libs,TT) $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_typical.lib)
export FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS SLOW_MACRO_LIBS SS_LIBS FF_LIBS TT_LIBS

# The clock script's Liberty: each corner's, with the sequential cells from copies whose clock gates keep their
# rising CLK-to-GCLK arc when an enable is held at 1 (scripts/clock_gate_views.py)
CLOCK_GATE_VIEWS := $(VIEWS)/clock_gates
clock_libs = $(filter-out $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(2)) \
    $(foreach vt,$(VTS),$(CLOCK_GATE_VIEWS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CLOCK_SS_LIBS := $(call clock_libs,SS,$(SS_LIBS))
CLOCK_TT_LIBS := $(call clock_libs,TT,$(TT_LIBS))
CLOCK_FF_LIBS := $(call clock_libs,FF,$(FF_LIBS))
CLOCK_VIEW_LIBS := $(filter $(CLOCK_GATE_VIEWS)/%,$(CLOCK_SS_LIBS) $(CLOCK_TT_LIBS) $(CLOCK_FF_LIBS))
export CLOCK_SS_LIBS CLOCK_TT_LIBS CLOCK_FF_LIBS

# Synthesis settings
SYNTH_LIBS := $(call cell_libs,SS)
# The kit's cells below unit drive (*xp*, *x1p*) are free: they took synthesis from 12,659 to 10,591 um2 and the
# placement from 13,834 to 12,198 um2 at the same setup slack (runs/backend_9.rst, runs synth-20 and place-20)
DONT_USE_CELLS := SDF* ICG* DFFHQx4*
CORE_PERIOD_PS := 1000
# ABC's script: the platform's delay script
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898
TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y
export SYNTH_LIBS DONT_USE_CELLS CORE_PERIOD_PS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF
export TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

# Layout settings
TAP_CELL := TAPCELL_ASAP7_75t_L
SCAN_CELL := SDFHx1_ASAP7_75t_L
SCAN_OUT_GATE := AND2x2_ASAP7_75t_L
HOLD_MARGIN_PS := 10
# Setup margin of every timing repair (placement, clock trees, global route, ECO). At 1.000 ns the placement
# stage's repair without a margin left +1.5 ps (run place-4), short of the +10 ps that the placement must show with
# ideal clocks before routing, and the tree and the global routes take more (runs cts-9 and grt-9).
SETUP_MARGIN_PS ?= 25
# Slew margin of every design repair, in percent of the limit. Without one, route-20 kept a 140 um net from one
# BUFx10 to u_traceback.w2_data[32], which sign-off's extraction put at 339 ps of slew at SS against 320.
SLEW_MARGIN_PCT := 15
PLACE_DENSITY := 0.60
GPL_TIMING_DRIVEN ?= 1
TREE_BUFFER := BUFx4f_ASAP7_75t_L
TREE_FANOUT := 24
FLOW_SDC := constraints/func.sdc constraints/ports.sdc constraints/common.sdc
export TAP_CELL SCAN_CELL SCAN_OUT_GATE HOLD_MARGIN_PS SETUP_MARGIN_PS SLEW_MARGIN_PCT PLACE_DENSITY GPL_TIMING_DRIVEN TREE_BUFFER TREE_FANOUT FLOW_SDC

# Spare cells: clusters of the most used cells and the design's flop on a grid, at half the pitch in the regions of
# the units' control registers, off macros and off the most crowded tenth of the tiles
SPARE_MIX := SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 1 \
    OA21x2_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 XNOR2x2_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1
SPARE_TIE := TIELOx1_ASAP7_75t_L
SPARE_TIE_PORT := L
SPARE_PITCH_UM := 30
SPARE_DENSE_UNITS := u_regs u_ring_node u_schedule u_side u_traceback
SPARE_CONTROL_BITS := 8
SPARE_DENSE_MARGIN_UM := 10
SPARE_TILE_UM := 10
SPARE_CROWDED_PERCENTILE := 90
export SPARE_MIX SPARE_TIE SPARE_TIE_PORT SPARE_PITCH_UM SPARE_DENSE_UNITS SPARE_CONTROL_BITS SPARE_DENSE_MARGIN_UM
export SPARE_TILE_UM SPARE_CROWDED_PERCENTILE

SIGNOFF_CONFIG := signoff/plt_search.toml
OPENROAD := openroad -no_init -exit
PLACED := $(FLOW_OUT)/5_2_place.odb
SPARED := $(FLOW_OUT)/5_3_spares.odb

# signoff runs the whole sign-off
.PHONY: signoff picture all synth floorplan scan pdn global_place place spares views power-sources ci \
    check-setup check-floorplan check-floorplan-bad check-setup-bad signoff-early ci-flow ci-function clean-flow FORCE

# Everything from a clean checkout to the hand-off views
all: handoff

# Write a stage's input record, and touch it only when the content changed
define record
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a stage with its log, and add its time to the report
define run
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "make: $(1) started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log | { grep -E '^[a-z_0-9]+: ' || true; }; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s status $$status" >> $(FLOW_REPORTS)/times.txt; \
	echo "make: $(1) finished in $$seconds s with status $$status"; \
	exit $$status
endef

# Macro views without internal power or leakage
views: $(MACRO_LIBS)
define macro_view
$(VIEWS)/$(1)_$(2).lib: $(LIB_DIR)/$(1).lib scripts/macro_views.py
	@mkdir -p $(VIEWS)
	python3 scripts/macro_views.py $$< $$@ $(2)
endef
$(foreach role,$(ROLES),$(foreach macro,$(MACROS),$(eval $(call macro_view,$(macro),$(role)))))

# Clock gate views for the clock script
$(CLOCK_GATE_VIEWS)/%.lib: $(LIB_DIR)/%.lib scripts/clock_gate_views.py
	@mkdir -p $(CLOCK_GATE_VIEWS)
	python3 scripts/clock_gate_views.py $< $@

# Stage 1: synthesis
synth: $(FLOW_OUT)/1_synth.v
$(FLOW_OUT)/1_synth.inputs: $(RTL_FILES) flow/synth.tcl $(SLOW_MACRO_LIBS) FORCE
	$(call record,$(RTL_FILES) flow/synth.tcl $(SLOW_MACRO_LIBS),$(SYNTH_LIBS) $(DONT_USE_CELLS) $(CORE_PERIOD_PS) $(ABC_SCRIPT))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.inputs
	$(call run,1_synth,yosys -c flow/synth.tcl)

# Stage 2: floorplan
floorplan: $(FLOW_OUT)/2_floorplan.odb
$(FLOW_OUT)/2_floorplan.inputs: $(FLOW_OUT)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/keepouts.tcl $(FLOORPLAN_SETTINGS) FORCE
	$(call record,$(filter-out FORCE,$^),$(TAP_CELL))
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.inputs
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Stage 3: scan flops
scan: $(FLOW_OUT)/3_scan.odb
$(FLOW_OUT)/3_scan.inputs: $(FLOW_OUT)/2_floorplan.odb flow/setup.tcl flow/scan.tcl FORCE
	$(call record,$(filter-out FORCE,$^),$(SCAN_CELL))
$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/3_scan.inputs
	$(call run,3_scan,$(OPENROAD) flow/scan.tcl)

# Stage 4: power grid
pdn: $(FLOW_OUT)/4_pdn.odb
$(FLOW_OUT)/4_pdn.inputs: $(FLOW_OUT)/3_scan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call record,$(filter-out FORCE,$^),)
$(FLOW_OUT)/4_pdn.odb: $(FLOW_OUT)/4_pdn.inputs
	$(call run,4_pdn,$(OPENROAD) flow/pdn.tcl)

# Stage 5: global placement and scan chains, then repair and detailed placement
global_place: $(FLOW_OUT)/5_1_global_place.odb
$(FLOW_OUT)/5_1_global_place.inputs: $(FLOW_OUT)/4_pdn.odb flow/setup.tcl flow/global_place.tcl flow/stitch.tcl flow/fanout_tree.tcl $(FLOW_SDC) $(MACRO_LIBS) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(TREE_BUFFER) $(TREE_FANOUT) $(SCAN_OUT_GATE))
$(FLOW_OUT)/5_1_global_place.odb: $(FLOW_OUT)/5_1_global_place.inputs
	$(call run,5_1_global_place,$(OPENROAD) flow/global_place.tcl)

place: $(PLACED)
$(FLOW_OUT)/5_2_place.inputs: $(FLOW_OUT)/5_1_global_place.odb flow/setup.tcl flow/place.tcl $(FLOW_SDC) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(FF_LIBS) $(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT))
$(PLACED): $(FLOW_OUT)/5_2_place.inputs
	$(call run,5_2_place,$(OPENROAD) flow/place.tcl)

# Stage 5_3: spare cells
spares: $(SPARED)
$(FLOW_OUT)/5_3_spares.inputs: $(PLACED) flow/setup.tcl flow/spares.tcl FORCE
	$(call record,$(filter-out FORCE,$^),$(SPARE_MIX) $(SPARE_TIE) $(SPARE_TIE_PORT) $(SPARE_PITCH_UM) $(SPARE_DENSE_UNITS) \
	    $(SPARE_CONTROL_BITS) $(SPARE_DENSE_MARGIN_UM) $(SPARE_TILE_UM) $(SPARE_CROWDED_PERCENTILE))
$(SPARED): $(FLOW_OUT)/5_3_spares.inputs
	$(call run,5_3_spares,$(OPENROAD) flow/spares.tcl)

# Power sources in the sign-off configuration, from the die size
power-sources:
	python3 scripts/power_sources.py $(FLOORPLAN_SETTINGS) $(SIGNOFF_CONFIG)

# Routing congestion picture of a global-routed database
CONGESTION_ODB ?= $(FLOW_OUT)/7_1_global_route.odb
CONGESTION_PICTURE ?= doc/img/congestion.png
congestion-map:
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_PICTURE=$(CONGESTION_PICTURE) CONGESTION_RESOLUTION=0.2 \
	    $(OPENROAD) scripts/congestion_map.tcl | grep -E '^congestion_map: |GRT-0018|Total '

# Checks on a database that is already built (CHECK_ODB)
CHECK_ODB ?= $(PLACED)
check-setup:
	python3 scripts/check_setup.py $(SIGNOFF_CONFIG) $(CHECK_ODB)
CHECK_STAGE ?= placed
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl
signoff-early:
	python3 scripts/signoff_early.py $(SIGNOFF_CONFIG) $(CHECK_ODB)

# The checks must fail on the committed bad cases
check-floorplan-bad:
	python3 scripts/expect_failure.py "FAIL pin side" -- env CHECK_ODB=$(CHECK_ODB) CHECK_STAGE=$(CHECK_STAGE) \
	    FLOORPLAN_SETTINGS=tests/cases/floorplan_wrong_pin_side.json $(OPENROAD) scripts/check_floorplan.tcl
check-setup-bad:
	python3 scripts/expect_failure.py "a constraint matches nothing" -- \
	    python3 scripts/check_setup.py $(SIGNOFF_CONFIG) $(CHECK_ODB) tests/cases/unmatched_port.sdc

# Continuous integration: the function checks and the flow side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

# Model self-test, then the sign-off command's function checks on the RTL
ci-function:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --out build/ci/cases > /dev/null
	@for file in build/ci/cases/*; do \
	    cmp -s $$file tests/cases/$$(basename $$file) || { echo "ci: FAIL tests/cases/$$(basename $$file) differs from its generator's output"; exit 1; }; \
	done; echo "ci: generated cases match model/make_cases.py"
	python3 scripts/reset_x.py build/ci/reset_x_rtl
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff

# The flow through global placement in its own folder, and its checks.
# Global placement is not timing-driven here, because that alone takes over 15 minutes at 100,000 cells.
CI_OUT := build/ci
ci-flow:
	$(MAKE) FLOW_OUT=$(CI_OUT) GPL_TIMING_DRIVEN=0 global_place
	python3 scripts/power_sources.py --check $(FLOORPLAN_SETTINGS) $(SIGNOFF_CONFIG)
	$(MAKE) -j2 FLOW_OUT=$(CI_OUT) GPL_TIMING_DRIVEN=0 CHECK_ODB=$(CI_OUT)/5_1_global_place.odb CHECK_STAGE=global \
	    check-setup check-floorplan check-floorplan-bad check-setup-bad
	$(MAKE) FLOW_OUT=$(CI_OUT) GPL_TIMING_DRIVEN=0 CHECK_ODB=$(CI_OUT)/5_1_global_place.odb signoff-early

# Sign-off of the release: the whole flow from the RTL to the hand-off views in build/flow, the sign-off command over
# every check, the project's own checks on the final database and netlist, and each own check on its bad input.
# Where the first sign-off run fails or leaves a timing margin of the release unmet (check-margins), the sign-off ECO
# repairs the final database with that run's parasitics, the views are written again and sign-off runs again (route-20's
# first sign-off run failed only on one pin's slew, 339 ps against 320 at SS).
# Every part runs, and any failure fails the target.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	python3 scripts/power_sources.py --check $(FLOORPLAN_SETTINGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory handoff || exit 1; \
	run=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || run=1; \
	if [ $$run -ne 0 ] || ! $(MAKE) --no-print-directory check-margins; then \
	    echo "make: the sign-off run failed or a release margin is not met, the sign-off ECO repairs the final database"; \
	    $(MAKE) --no-print-directory signoff-eco || exit 1; \
	    $(MAKE) --no-print-directory handoff || exit 1; \
	    run=0; \
	    signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || run=1; \
	fi; \
	test $$run -eq 0 || status=1; \
	$(MAKE) --no-print-directory own-checks DB=$(FLOW_OUT)/9_final.odb NETLIST=$(FLOW_OUT)/9_final.v || status=1; \
	$(MAKE) --no-print-directory own-checks-bad DB=$(FLOW_OUT)/9_final.odb NETLIST=$(FLOW_OUT)/9_final.v || status=1; \
	exit $$status

# The committed picture of the routed block (doc/img/routed.png): the finish stage's picture, scaled
picture: $(FLOW_OUT)/9_final.odb
	convert $(FLOW_REPORTS)/9_final.png -resize 1100x -colors 96 doc/img/routed.png

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:
include flow/backend.mk
include flow/checks.mk
include flow/docs.mk
