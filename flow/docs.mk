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
