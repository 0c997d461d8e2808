# Stages after placement: clock trees, routing, ECO and hand-off views

# Clock tree settings: every clock cell in SLVT; each clock gate copied for groups of at most 16 registers within
# 20 um, and driving them itself; the core clock's tree below the trunk built by location, 10 loads to a buffer.
# On the placement of 267 x 178 um, the builder's own trees reached the registers at 365 to 417 ps (SS), and these
# at 298 to 335 ps.
CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_TRUNK_SPACING_UM := 75
CTS_BUFFERS := BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_GATE_SINKS := 16
CTS_GATE_CELL := ICGx4_ASAP7_75t_SL
# Balancing chains of the smallest buffer, up to 30 ps short of the latest arrival: each chain buffer toggles at every
# clock edge, and BUFx2 draws about half the internal power of BUFx4f with half its input capacitance
CTS_BALANCE_BUFFER := BUFx2_ASAP7_75t_SL
CTS_BALANCE_STEP_PS := 14
CTS_BALANCE_WINDOW_PS := 30
BACKEND_HOLD_MARGIN_PS := 10
CTS_GATED_TREES := 0
CTS_GATE_SPAN_UM := 20
CTS_OWN_TREE := 1
CTS_TREE_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_TREE_FANOUT := 10
# Clock loads further than this from their driver get repeaters
CTS_REPEATER_REACH_UM := 60
# The first repeater behind a clock port stands at most this far from the port. The constraints drive every input
# through a BUFx2, which took route-20's ring clock to 66.5 ps at SS at a BUFx16f repeater 48 um from its pin.
CTS_PORT_REACH_UM := 10
# A balancing chain for a branch further than this from its net's driver starts with a tree buffer beside the
# driver (0: every chain stands at its branch)
CTS_INPUT_REACH_UM := 40
# Tree groups whose centre lies on a macro are split at the macro
CTS_TREE_AVOID_MACROS := 1
CTS_ARGS :=
# Leaf-level tree buffers and macro clock buffers sized to their loads, smallest first, for this slew at the slow
# corner on placement estimates, and balancing chain buffers among CTS_BALANCE_SIZES the same way (0: every tree
# buffer stays CTS_TREE_BUFFER)
CTS_SIZE_SLEW_PS := 45
# The same for the tree's upper levels and repeaters, which every sink's path crosses (0: they stay CTS_TREE_BUFFER)
CTS_SIZE_UPPER_SLEW_PS := 30
# BUFx24 serves only where a BUFx16f misses its slew: it has the same input capacitance, and it took the worst tree
# buffer input from 59.2 to 55.4 ps and the skew from 52.2 to 41.2 ps at SS on placement estimates (run cts-8,
# trials 12 and 13)
CTS_TREE_SIZES := BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
    BUFx24_ASAP7_75t_SL
CTS_BALANCE_SIZES := BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_SIZE_SLEW_PS CTS_SIZE_UPPER_SLEW_PS CTS_TREE_SIZES CTS_BALANCE_SIZES
export CTS_GATED_TREES CTS_GATE_SPAN_UM CTS_OWN_TREE CTS_TREE_BUFFER CTS_TREE_FANOUT CTS_ARGS CTS_REPEATER_REACH_UM CTS_INPUT_REACH_UM
export CTS_PORT_REACH_UM
export CTS_TREE_AVOID_MACROS
export CTS_TRUNK_BUFFER CTS_TRUNK_SPACING_UM CTS_BUFFERS CTS_ROOT_BUFFER CTS_GATE_SINKS CTS_GATE_CELL
export CTS_BALANCE_BUFFER CTS_BALANCE_STEP_PS CTS_BALANCE_WINDOW_PS BACKEND_HOLD_MARGIN_PS

# Routing settings
ROUTE_ADJUSTMENT := 0.25
# Hold margin of the only hold repair before the ECO, on the global routes' parasitics. On the final database of
# the first full sign-off, sign-off's hold at FF fell below the global routes' estimate by at most 10.1 ps on 99.9%
# of shift paths and 11.0 ps on 99% of data pins. The ECO repairs the macro inputs beyond that.
ROUTE_HOLD_MARGIN_PS := 12
ROUTE_THREADS := 10
# The filler matches each gap to its neighbours' implant, so each threshold voltage needs its own fill cells
FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export ROUTE_ADJUSTMENT ROUTE_HOLD_MARGIN_PS ROUTE_THREADS FILL_CELLS

# Sign-off's folder, whose parasitics the ECO reads when they are newer than the routed database
SIGNOFF_OUT := build/signoff/plt_search
export SIGNOFF_OUT

# Hand-off settings
HANDOFF ?= build/handoff
KLAYOUT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SDC := constraints/func.sdc constraints/ports.sdc constraints/common.sdc
export HANDOFF KLAYOUT_LYT CELL_GDS RCX_RULES HANDOFF_SDC

.PHONY: cts global_route route eco final handoff

# Stage 6: clock trees, then repair with the trees' latencies
cts: $(FLOW_OUT)/6_cts.odb
$(FLOW_OUT)/6_cts.inputs: $(SPARED) flow/setup.tcl flow/cts.tcl flow/clock_trunk.tcl flow/fanout_tree.tcl flow/scan_order.tcl flow/backend_common.tcl flow/strap_clearance.tcl \
    $(FLOW_SDC) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(FF_LIBS) $(CTS_TRUNK_BUFFER) $(CTS_TRUNK_SPACING_UM) $(CTS_BUFFERS) \
	    $(CTS_ROOT_BUFFER) $(CTS_GATE_SINKS) $(CTS_GATE_CELL) $(CTS_BALANCE_BUFFER) $(CTS_BALANCE_STEP_PS) $(CTS_BALANCE_WINDOW_PS) $(CTS_GATED_TREES) $(CTS_GATE_SPAN_UM) $(CTS_OWN_TREE) $(CTS_TREE_BUFFER) $(CTS_TREE_FANOUT) $(CTS_ARGS) $(TREE_BUFFER) $(TREE_FANOUT) $(CTS_REPEATER_REACH_UM) $(CTS_PORT_REACH_UM) $(CTS_INPUT_REACH_UM) $(CTS_TREE_AVOID_MACROS) \
	    $(CTS_SIZE_SLEW_PS) $(CTS_SIZE_UPPER_SLEW_PS) $(CTS_TREE_SIZES) $(CTS_BALANCE_SIZES) $(SETUP_MARGIN_PS))
$(FLOW_OUT)/6_cts.odb: $(FLOW_OUT)/6_cts.inputs
	$(call run,6_cts,$(OPENROAD) flow/cts.tcl)

# Stage 7: global route with repair, then fill and detailed route
global_route: $(FLOW_OUT)/7_1_global_route.odb
$(FLOW_OUT)/7_1_global_route.inputs: $(FLOW_OUT)/6_cts.odb flow/setup.tcl flow/route.tcl flow/backend_common.tcl flow/strap_clearance.tcl $(FLOW_SDC) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(FF_LIBS) $(ROUTE_ADJUSTMENT) $(ROUTE_HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT))
$(FLOW_OUT)/7_1_global_route.odb: $(FLOW_OUT)/7_1_global_route.inputs
	$(call run,7_1_global_route,ROUTE_STAGE=global $(OPENROAD) flow/route.tcl)

route: $(FLOW_OUT)/7_2_route.odb
$(FLOW_OUT)/7_2_route.inputs: $(FLOW_OUT)/7_1_global_route.odb flow/setup.tcl flow/route.tcl flow/backend_common.tcl flow/strap_clearance.tcl FORCE
	$(call record,$(filter-out FORCE,$^),$(ROUTE_ADJUSTMENT) $(FILL_CELLS))
$(FLOW_OUT)/7_2_route.odb: $(FLOW_OUT)/7_2_route.inputs
	$(call run,7_2_route,ROUTE_STAGE=detailed $(OPENROAD) flow/route.tcl)

# The router's incremental run can stop on a pin that it finds without an access point inside one of its later
# windows (DRT-1231). Release 1.2's base stopped so in both timing ECO routes, at the scan enables of
# u_select.g_rank[12].bucket[4] and g_rank[4].count[3], whose cells and neighbours the ECO had not changed (runs/
# backend_8.rst). The net on each named pin then loses its wires too and the route runs again, up to three times;
# only then is every signal net routed again from its global route guides, in a session of its own. The step's log
# names each attempt, so the record shows whether a build used either guard.
.PHONY: eco-route eco-route-session
eco-route:
	@input=$(ROUTE_INPUT); \
	for attempt in 1 2 3; do \
	    step=$(ECO_STEP)$$( [ $$attempt -gt 1 ] && echo _retry$$attempt ); \
	    $(MAKE) --no-print-directory eco-route-session ROUTE_INPUT=$$input ECO_STEP=$$step && exit 0; \
	    pins=$$(grep -o 'Pin [^ ]* does not have access point' $(FLOW_LOGS)/$$step.log | awk '{print $$2}' | sort -u); \
	    test -n "$$pins" || exit 1; \
	    echo "make: $$step stopped on DRT-1231 at $$pins, whose nets are routed again"; \
	    CLEAR_PINS="$$pins" ROUTE_INPUT=$$input ROUTE_OUTPUT=$(basename $(ROUTE_INPUT))_$$attempt.odb \
	        $(OPENROAD) flow/clear_nets.tcl || exit 1; \
	    input=$(basename $(ROUTE_INPUT))_$$attempt.odb; \
	done; \
	echo "make: $(ECO_STEP) stopped on DRT-1231 three times, every signal net is routed again"; \
	$(MAKE) --no-print-directory eco-route-session ROUTE_INPUT=$$input ECO_STEP=$(ECO_STEP)_fresh ROUTE_FRESH=1
ROUTE_FRESH ?= 0
eco-route-session:
	$(call run,$(ECO_STEP),ROUTE_FRESH=$(ROUTE_FRESH) ROUTE_INPUT=$(ROUTE_INPUT) ROUTE_OUTPUT=$(ROUTE_OUTPUT) $(OPENROAD) flow/detail_route.tcl)

# Stage 8: timing ECO on the routed database
eco: $(FLOW_OUT)/8_4_eco.odb
$(FLOW_OUT)/8_eco.inputs: $(FLOW_OUT)/7_2_route.odb flow/setup.tcl flow/eco.tcl flow/detail_route.tcl flow/extract.tcl flow/backend_common.tcl $(FLOW_SDC) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(FF_LIBS) $(RCX_RULES) $(BACKEND_HOLD_MARGIN_PS) $(FILL_CELLS) $(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT))
$(FLOW_OUT)/8_eco.odb: $(FLOW_OUT)/8_eco.inputs
	$(call run,8_1_eco_repair,ECO_ROUND=1 $(OPENROAD) flow/eco.tcl)
	@if [ -e $(FLOW_OUT)/8_1_eco_repair.odb ]; then \
	    $(MAKE) --no-print-directory eco-route ROUTE_INPUT=8_1_eco_repair.odb ROUTE_OUTPUT=8_eco.odb ECO_STEP=8_2_eco_route; \
	fi

# Second round on the first round's routes, which moved clock wires and shifted hold by up to 25 ps in run route-3
$(FLOW_OUT)/8_4_eco.inputs: $(FLOW_OUT)/8_eco.odb flow/setup.tcl flow/eco.tcl flow/detail_route.tcl flow/extract.tcl flow/backend_common.tcl $(FLOW_SDC) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(FF_LIBS) $(RCX_RULES) $(BACKEND_HOLD_MARGIN_PS) $(FILL_CELLS) $(SETUP_MARGIN_PS) $(SLEW_MARGIN_PCT))
$(FLOW_OUT)/8_4_eco.odb: $(FLOW_OUT)/8_4_eco.inputs
	$(call run,8_3_eco_repair,ECO_ROUND=2 $(OPENROAD) flow/eco.tcl)
	@if [ -e $(FLOW_OUT)/8_3_eco_repair.odb ]; then \
	    $(MAKE) --no-print-directory eco-route ROUTE_INPUT=8_3_eco_repair.odb ROUTE_OUTPUT=8_4_eco.odb ECO_STEP=8_4_eco_route; \
	fi

# Sign-off ECO: after a sign-off run on the final database, round 3 repairs what the run's own extraction finds under
# the margins (flow/eco.tcl reads its parasitics), its nets are routed again, and the final stage runs again on its
# database. make handoff then writes the views again from the new final database.
.PHONY: signoff-eco
signoff-eco:
	$(call run,8_5_eco_repair,ECO_ROUND=3 ECO_SETUP_FLOOR_PS=$(MARGIN_SETUP_PS) ECO_HOLD_FLOOR_PS=$(MARGIN_HOLD_PS) \
	    $(OPENROAD) flow/eco.tcl)
	@if [ -e $(FLOW_OUT)/8_5_eco_repair.odb ] && [ $(FLOW_OUT)/8_5_eco_repair.odb -nt $(FLOW_OUT)/9_final.odb ]; then \
	    $(MAKE) --no-print-directory eco-route ROUTE_INPUT=8_5_eco_repair.odb ROUTE_OUTPUT=8_6_eco.odb ECO_STEP=8_6_eco_route; \
	fi
	$(call run,9_final,FINISH_INPUT=8_6_eco $(OPENROAD) flow/finish.tcl)

# Stage 9: final database, netlists, parasitics, abstract and picture
final: $(FLOW_OUT)/9_final.odb
$(FLOW_OUT)/9_final.inputs: $(FLOW_OUT)/8_4_eco.odb flow/setup.tcl flow/finish.tcl flow/extract.tcl flow/backend_common.tcl $(FLOW_SDC) FORCE
	$(call record,$(filter-out FORCE,$^),$(SS_LIBS) $(FF_LIBS) $(RCX_RULES) $(FILL_CELLS) $(TAP_CELL))
$(FLOW_OUT)/9_final.odb: $(FLOW_OUT)/9_final.inputs
	$(call run,9_final,$(OPENROAD) flow/finish.tcl)

# GDS, streamed by KLayout from the final DEF
$(FLOW_OUT)/9_final.gds: $(FLOW_OUT)/9_final.odb flow/stream_gds.py $(KLAYOUT_LYT) $(CELL_GDS)
	$(call run,9_gds,klayout -zz -rd in_def=$(FLOW_OUT)/9_final.def -rd out_gds=$@ -r flow/stream_gds.py)

# Timing model at each corner, each in a session of its own
$(FLOW_OUT)/9_final_%.lib: $(FLOW_OUT)/9_final.odb flow/setup.tcl flow/timing_model.tcl $(FLOW_SDC)
	$(call run,9_model_$*,MODEL_CORNER=$* $(OPENROAD) flow/timing_model.tcl)

# Hand-off views under the design's name
# Constraints of each mode, each in a session of its own
MODE_SDC_func := constraints/func.sdc constraints/ports.sdc constraints/common.sdc
MODE_SDC_scan_shift := constraints/scan_shift.sdc constraints/scan_shift_ports.sdc constraints/common.sdc
MODE_SDC_mbist := constraints/mbist.sdc constraints/ports.sdc constraints/common.sdc
$(FLOW_OUT)/9_final_%.sdc: $(FLOW_OUT)/9_final.odb flow/setup.tcl flow/mode_sdc.tcl $(wildcard constraints/*.sdc)
	$(call run,9_sdc_$*,MODE=$* MODE_SDC="$(MODE_SDC_$*)" $(OPENROAD) flow/mode_sdc.tcl)

# Hand-off views under the design's name. The kit's extraction rules have one corner, so the same parasitics
# serve SS, TT and FF.
HANDOFF_VIEWS := 9_final.odb:odb 9_final.def:def 9_final.gds:gds 9_final.v:v 9_final_pg.v:pg.v 9_final.lef:lef \
    9_final_func.sdc:func.sdc 9_final_scan_shift.sdc:scan_shift.sdc 9_final_mbist.sdc:mbist.sdc \
    9_final.spef:ss.spef 9_final.spef:tt.spef 9_final.spef:ff.spef \
    9_final_ss.lib:ss.lib 9_final_tt.lib:tt.lib 9_final_ff.lib:ff.lib
handoff: $(addprefix $(FLOW_OUT)/,9_final.gds 9_final_ss.lib 9_final_tt.lib 9_final_ff.lib 9_final_func.sdc \
    9_final_scan_shift.sdc 9_final_mbist.sdc)
	@mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do \
	    cp $(FLOW_OUT)/$${view%%:*} $(HANDOFF)/$(DESIGN_TOP).$${view#*:}; \
	    echo "handoff: $(HANDOFF)/$(DESIGN_TOP).$${view#*:}"; \
	done
