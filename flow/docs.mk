# Generated documents from a sign-off run and its build

# Name the run and the build that the documents cite, e.g. make docs SIGNOFF_OUT=build/signoff2 DOCS_RUN=signoff-2 DOCS_BUILD=route-2
DOCS_RUN ?=
DOCS_BUILD ?=
DOCS_WORK ?= build/docs

.PHONY: docs
docs:
	@test -n "$(DOCS_RUN)" -a -n "$(DOCS_BUILD)" || { echo "docs: FAIL set DOCS_RUN to the sign-off run and DOCS_BUILD to the build it judged"; exit 1; }
	@mkdir -p $(DOCS_WORK)
	python3 scripts/ir_report.py --run $(DOCS_RUN) $(SIGNOFF_OUT) doc/ir_report.rst doc/img/ir_drop.png
	python3 scripts/integration_figures.py --run $(DOCS_RUN) --build $(DOCS_BUILD) $(SIGNOFF_OUT) $(FLOW_OUT) \
	    $(DOCS_WORK)/clocks doc/integration_figures.rst
	python3 scripts/model_compare.py --build $(DOCS_BUILD) $(FLOW_OUT) $(DOCS_WORK)/models runs/model_compare.rst

# Power by group and the clock network by part, on a database with a sign-off run's activity (scripts/clock_power.tcl).
# With POWER_SPEF empty, parasitics are estimated from placement, as at the clock tree stage.
#   make clock-power POWER_ODB=build/flow/6_cts.odb POWER_SPEF= POWER_REPORT=build/power/cts.txt
POWER_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_REPORT ?= build/power/final.txt
.PHONY: clock-power
clock-power: $(TT_LIBS)
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_REPORT) \
	    POWER_SDC="$(MODE_SDC_func)" CORNER_LIBS="$(TT_LIBS)" CLOCK_LAYER=$(CLOCK_LAYER) \
	    $(OPENROAD) scripts/clock_power.tcl > $(POWER_REPORT).log 2>&1 || { tail -5 $(POWER_REPORT).log; exit 1; }
	@cat $(POWER_REPORT)

# The committed picture of the spare clusters (doc/img/spares.png) of the release's placement
.PHONY: spare-picture
spare-picture:
	python3 scripts/spare_map.py $(FLOW_OUT)/reports/5_3_spares.txt doc/img/spares.png

# Load shares of the register groups over the workload's peak window, from an RTL run (scripts/load_share.py), with
# the clock pin power of each register from a clock-power report on a database of the same RTL. LOAD_SHARE_RTL is
# the folder of that RTL, e.g. an earlier release's rtl/ taken out with git archive.
#   make load-share POWER_REPORT=build/power/final.txt
LOAD_SHARE_WORK ?= build/power/load_share
LOAD_SHARE_RTL ?= rtl
.PHONY: load-share
load-share:
	@mkdir -p $(LOAD_SHARE_WORK)
	verilator --timing --timescale 1ns/1ps --trace -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(LOAD_SHARE_WORK)/obj --cc --main --exe --top-module load_share_tb \
	    -o sim -Itb -I$(LOAD_SHARE_RTL) $(patsubst rtl/%,$(LOAD_SHARE_RTL)/%,$(RTL_FILES)) sim/*.sv scripts/clock_gates.sv tb/plt_search_tb.sv scripts/load_share_tb.sv \
	    > $(LOAD_SHARE_WORK)/build.log
	$(MAKE) -s -C $(LOAD_SHARE_WORK)/obj -f Vload_share_tb.mk -j 4 OPT_FAST=-O1 > $(LOAD_SHARE_WORK)/make.log
	$(LOAD_SHARE_WORK)/obj/sim +test=workload +period_ns=1 > $(LOAD_SHARE_WORK)/window.log
	@grep -q '^BENCH PASS' $(LOAD_SHARE_WORK)/window.log || { echo "load-share: FAIL the workload run did not pass"; exit 1; }
	$(LOAD_SHARE_WORK)/obj/sim +test=workload +period_ns=1 \
	    +dump_from_ns=$$(awk '/^FIGURE peak_from_ns/ {print $$3}' $(LOAD_SHARE_WORK)/window.log) \
	    +dump_to_ns=$$(awk '/^FIGURE peak_to_ns/ {print $$3}' $(LOAD_SHARE_WORK)/window.log) \
	    +dump_file=$(LOAD_SHARE_WORK)/window.vcd > $(LOAD_SHARE_WORK)/dump.log
	python3 scripts/load_share.py $(LOAD_SHARE_WORK)/window.vcd $(POWER_REPORT).registers.tsv $(POWER_REPORT).groups.tsv

# The power analysis of a sign-off run for the run record (scripts/power_report.py)
#   make power-report POWER_REPORT=build/power/final.txt POWER_RECORD=runs/power_route21.rst
POWER_RECORD ?= build/power/record.rst
POWER_TITLE ?= Power at the peak workload
POWER_RUN ?= $(notdir $(SIGNOFF_OUT))
.PHONY: power-report
power-report:
	AREA_ODB=$(POWER_ODB) AREA_DUMP=$(POWER_REPORT).area $(OPENROAD) scripts/area_dump.tcl > $(POWER_REPORT).area.log
	cd scripts && python3 power_report.py --signoff $(abspath $(SIGNOFF_OUT)) --clock-power $(abspath $(POWER_REPORT)) \
	    --groups $(abspath $(POWER_REPORT)).groups.tsv --area-dump $(abspath $(POWER_REPORT)).area --rtl ../rtl \
	    --title "$(POWER_TITLE)" --run $(POWER_RUN) --out $(abspath $(POWER_RECORD))

# Setup slack at SS of every clock gate's enable, with ideal clocks on a placed database or propagated ones after
# the clock tree stage (ENABLE_PROPAGATED=1)
ENABLE_DB ?= $(PLACED)
ENABLE_PROPAGATED ?= 0
ENABLE_OUT ?= $(CHECKS_OUT)/gate_enables.txt
.PHONY: gate-enables
gate-enables: $(MACRO_LIBS)
	@mkdir -p $(dir $(ENABLE_OUT))
	ENABLE_ODB=$(ENABLE_DB) ENABLE_PROPAGATED=$(ENABLE_PROPAGATED) ENABLE_OUT=$(ENABLE_OUT) MODE_SDC="$(MODE_SDC_func)" \
	    $(OPENROAD) scripts/gate_enables.tcl > $(ENABLE_OUT).log
	@cat $(ENABLE_OUT)

# Activity of the workload's peak window on the netlist of DB (scripts/gate_activity.py), for clock-power before
# routing, where sign-off's power check cannot run
#   make gate-activity DB=build/flow/6_cts.odb
#   make clock-power POWER_ODB=build/flow/6_cts.odb POWER_SPEF= POWER_ACTIVITY=build/checks/gate_activity/activity.tcl
GATE_ACTIVITY_OUT ?= $(CHECKS_OUT)/gate_activity
.PHONY: gate-activity
gate-activity: own-netlist
	python3 scripts/gate_activity.py $(NETLIST) $(GATE_ACTIVITY_OUT) $(GATE_ACTIVITY_OUT)/activity.tcl
