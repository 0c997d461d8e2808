# Own checks of what sign-off does not measure, on a built database (DB) and its netlist (NETLIST)

CHECKS_OUT ?= build/checks
DB ?= $(PLACED)
UTILIZATION_ODB ?= $(SPARED)
NETLIST ?= $(CHECKS_OUT)/$(notdir $(basename $(DB))).v
OWN_CHECKS := scan-shift reset-x clocks slvt utilization power margins

# Clock wires are estimated on M6, the clock nets' lowest layer, as the clock tree stage does
CLOCK_LAYER := M6
SLVT_LIMIT_PCT := 28
# Power targets of the 1.0 GHz grade at the peak workload, TT, final parasitics: release 1.1's targets (the clock
# network 25% below release 1.0.1's 10.38 mW at 7.8 mW, the block at 33.1 mW) scaled by frequency (x 1.111), and
# 0.9 mW more for the block as the allowance for the registers and sizing that the speed needs
POWER_CLOCK_MW := 8.67
POWER_TOTAL_MW := 37.7
export CLOCK_LAYER SLVT_LIMIT_PCT

.PHONY: own-netlist own-checks own-checks-bad $(foreach check,$(OWN_CHECKS),check-$(check) check-$(check)-bad)

# Netlist of the database, written again when the database is newer
own-netlist:
	@mkdir -p $(dir $(NETLIST))
	@if [ ! -f $(NETLIST) ] || [ $(DB) -nt $(NETLIST) ]; then \
	    CHECK_ODB=$(DB) NETLIST_OUT=$(NETLIST) $(OPENROAD) scripts/write_netlist.tcl | grep '^write_netlist: '; \
	else \
	    echo "own-netlist: $(NETLIST) is newer than $(DB)"; \
	fi

# Scan shift through every chain of the netlist
check-scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) $(CHECKS_OUT)/scan_shift

# Four-state reset of the RTL and of the netlist
check-reset-x:
	@status=0; \
	python3 scripts/reset_x.py $(CHECKS_OUT)/reset_x_rtl || status=1; \
	python3 scripts/reset_x.py $(CHECKS_OUT)/reset_x_netlist --netlist $(NETLIST) || status=1; \
	exit $$status

# Clock trees at SS, TT and FF in every mode
check-clocks: $(CLOCK_VIEW_LIBS)
	python3 scripts/check_clocks.py $(SIGNOFF_CONFIG) $(DB) $(CHECKS_OUT)/clocks

# Share of SLVT cells and utilization of the core
check-slvt:
	CHECK_ODB=$(DB) $(OPENROAD) scripts/check_vt.tcl | grep '^check_vt: '
# The outline is sized so that the placed design fills the target share of the core, so the placed database is
# judged. The clock trees and the hold buffers add about four points after it; the checked database's figure is
# printed as well, and a miss there does not fail the check.
check-utilization:
	CHECK_ODB=$(UTILIZATION_ODB) $(OPENROAD) scripts/check_utilization.tcl | grep '^check_utilization: '
	@if [ "$(DB)" != "$(UTILIZATION_ODB)" ]; then \
	    CHECK_ODB=$(DB) $(OPENROAD) scripts/check_utilization.tcl | grep '^check_utilization: ' | sed 's/^check_utilization: \(PASS\|FAIL\) /check_utilization: not judged, /' || true; \
	fi

# The release's timing margins beyond sign-off's zero: setup at SS of at least 10 ps in func and mbist, hold at FF of
# at least 2 ps and at SS and TT of at least 0 in every mode, from the sign-off run's report
MARGIN_SETUP_PS := 10
MARGIN_SETUP_MODES := func mbist
MARGIN_HOLD_PS := 2
check-margins:
	python3 scripts/check_margins.py $(SIGNOFF_OUT)/report.json --setup-ps $(MARGIN_SETUP_PS) \
	    --setup-modes $(MARGIN_SETUP_MODES) --hold-ps $(MARGIN_HOLD_PS)

# Power by group from the sign-off run's report (sign-off measures it and judges no limit)
check-power:
	python3 scripts/check_power.py $(SIGNOFF_OUT)/report.json --clock-mw $(POWER_CLOCK_MW) --total-mw $(POWER_TOTAL_MW)

# Each check must fail on a bad input.
# Scan: a copy of the netlist in which the first scan flop's enable is tied low.
check-scan-shift-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	awk '!done && /SDFHx1_ASAP7_75t_L/ {found = 1} found && !done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); done = 1} {print}' \
	    $(NETLIST) > $(CHECKS_OUT)/bad/scan_enable_low.v
	test $$(grep -c "SE(1'b0)" $(CHECKS_OUT)/bad/scan_enable_low.v) -eq 1
	python3 scripts/expect_failure.py "shifted wrongly" -- \
	    python3 scripts/scan_shift.py $(CHECKS_OUT)/bad/scan_enable_low.v $(CHECKS_OUT)/scan_shift_bad

# Reset: a reset synchronizer that never asserts.
check-reset-x-bad:
	python3 scripts/expect_failure.py "FAIL smp_ready is X" -- python3 scripts/reset_x.py $(CHECKS_OUT)/reset_x_bad \
	    --replace tests/cases/reset_sync_no_assert/plt_reset_sync.sv

# Clocks: a clock-path transition limit that no tree meets; a clock gate whose clock arc is disabled, so that the
# registers behind it get no arrival.
check-clocks-bad: $(CLOCK_VIEW_LIBS)
	python3 scripts/expect_failure.py "clock-path transition, " -- \
	    python3 scripts/check_clocks.py $(SIGNOFF_CONFIG) $(DB) $(CHECKS_OUT)/clocks_bad tests/cases/clock_transition_5ps.sdc
	python3 scripts/expect_failure.py "sinks get no clock arrival" -- \
	    python3 scripts/check_clocks.py $(SIGNOFF_CONFIG) $(DB) $(CHECKS_OUT)/clocks_bad_arrival tests/cases/clock_gate_arc_disabled.sdc

# SLVT: a copy of the database with every standard cell in SLVT.
check-slvt-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	CHECK_ODB=$(DB) SLVT_ODB=$(CHECKS_OUT)/bad/slvt.odb $(OPENROAD) scripts/swap_to_slvt.tcl | grep '^swap_to_slvt: '
	python3 scripts/expect_failure.py "FAIL SLVT cells are" -- \
	    env CHECK_ODB=$(CHECKS_OUT)/bad/slvt.odb $(OPENROAD) scripts/check_vt.tcl

# Utilization: a floorplan target that the placed design misses.
check-utilization-bad:
	python3 scripts/expect_failure.py "FAIL utilization" -- \
	    env CHECK_ODB=$(UTILIZATION_ODB) FLOORPLAN_SETTINGS=tests/cases/floorplan_utilization_60.json $(OPENROAD) scripts/check_utilization.tcl

# Power: release 1.0.1's figures (sign-off run signoff-6), whose clock network is over its target, and a written
# case whose total alone is over
check-power-bad:
	python3 scripts/expect_failure.py "FAIL clock network power" -- \
	    python3 scripts/check_power.py tests/cases/power_release_1_0_1.json --clock-mw $(POWER_CLOCK_MW) --total-mw $(POWER_TOTAL_MW)
	python3 scripts/expect_failure.py "FAIL total power" -- \
	    python3 scripts/check_power.py tests/cases/power_total_over_1ghz.json --clock-mw $(POWER_CLOCK_MW) --total-mw $(POWER_TOTAL_MW)

# Margins: signoff-10's slack, hold at FF +1.3 ps
check-margins-bad:
	python3 scripts/expect_failure.py "FAIL a release margin" -- \
	    python3 scripts/check_margins.py tests/cases/margins_signoff_10.json --setup-ps $(MARGIN_SETUP_PS) \
	    --setup-modes $(MARGIN_SETUP_MODES) --hold-ps $(MARGIN_HOLD_PS)

# Run every check, or every bad case, with a line for each and its log in build/checks/logs
own-checks own-checks-bad: own-netlist
	@mkdir -p $(CHECKS_OUT)/logs
	@failed=0; \
	suffix=$(if $(filter own-checks-bad,$@),-bad,); \
	for check in $(OWN_CHECKS); do \
	    log=$(CHECKS_OUT)/logs/$$check$$suffix.log; \
	    echo "$@: running check-$$check$$suffix"; \
	    if $(MAKE) --no-print-directory check-$$check$$suffix DB=$(DB) NETLIST=$(NETLIST) > $$log 2>&1; then \
	        echo "$@: PASS check-$$check$$suffix"; \
	    else \
	        echo "$@: FAIL check-$$check$$suffix, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$@: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# Failing setup endpoints at SS of one mode (TIMING_MODE) on a database (TIMING_DB), grouped by unit and by start and
# end register groups, with a slack histogram (scripts/timing_groups.py). A routed database is timed with the SPEF
# named in TIMING_SPEF and propagated clocks; a placed one with placement parasitics and ideal clocks.
TIMING_MODE ?= func
TIMING_DB ?= $(PLACED)
TIMING_SPEF ?=
TIMING_OUT ?= $(CHECKS_OUT)/timing_groups_$(TIMING_MODE)
SLACK_BOUND_PS ?= 0
TIMING_PATHS ?= flow/named_paths.txt
.PHONY: timing-groups
timing-groups: $(MACRO_LIBS)
	@mkdir -p $(dir $(TIMING_OUT))
	TIMING_ODB=$(TIMING_DB) TIMING_SPEF=$(TIMING_SPEF) TIMING_OUT=$(TIMING_OUT).txt MODE=$(TIMING_MODE) \
	    TIMING_PATHS=$(TIMING_PATHS) TIMING_PATHS_OUT=$(TIMING_OUT)_paths.rpt \
	    MODE_SDC="$(MODE_SDC_$(TIMING_MODE))" SLACK_BOUND_PS=$(SLACK_BOUND_PS) $(OPENROAD) scripts/timing_groups.tcl \
	    > $(TIMING_OUT).log
	python3 scripts/timing_groups.py $(TIMING_OUT).txt > $(TIMING_OUT).rpt
	@cat $(TIMING_OUT).rpt

# The record-stability stops of the mapper and the lanes, each seen to fire on a copy of the RTL in which the unit's
# record follows another stage's half and so changes while the unit is active
RECORD_BAD_OUT ?= $(CHECKS_OUT)/record_bad
.PHONY: record-stable-bad
record-stable-bad:
	@for unit in mapper lane; do \
	    rm -rf $(RECORD_BAD_OUT)/$$unit && mkdir -p $(RECORD_BAD_OUT)/$$unit && cp -r rtl $(RECORD_BAD_OUT)/$$unit/ && \
	    patch -s -d $(RECORD_BAD_OUT)/$$unit -p1 < tests/cases/record_change_$$unit.patch && \
	    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	        -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(RECORD_BAD_OUT)/$$unit/obj --cc --main --exe \
	        --top-module plt_search_tb -o sim -Itb -I$(RECORD_BAD_OUT)/$$unit/rtl \
	        $(patsubst rtl/%,$(RECORD_BAD_OUT)/$$unit/rtl/%,$(RTL_FILES)) sim/*.sv scripts/clock_gates.sv \
	        tb/plt_search_tb.sv > $(RECORD_BAD_OUT)/$$unit/build.log && \
	    $(MAKE) -s -C $(RECORD_BAD_OUT)/$$unit/obj -f Vplt_search_tb.mk -j 4 OPT_FAST=-O1 > $(RECORD_BAD_OUT)/$$unit/make.log && \
	    python3 scripts/expect_failure.py "the record changed while the" -- \
	        $(RECORD_BAD_OUT)/$$unit/obj/sim +test=workload +period_ns=1 || exit 1; \
	done
