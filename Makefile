# ---------------------------------------------------------------------------
# Makefile : tag_enforcer implementation flow
# ---------------------------------------------------------------------------
# Each stage is stamped by a hash of its inputs' content, since the checkout
# is laid anew each session and file dates can't be trusted.

THREADS             ?= 8
PYTHON_EXE          ?= /opt/eda/bin/python3
HASH_COLUMNS        ?=
PLACE_TIMING_DRIVEN ?= 1

FLOW_HOME           ?= /opt/orfs/flow
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the installed flow with the asap7 platform)
endif

SHELL    := /bin/bash
BUILD    := build
GRADE    := $(BUILD)/grade
FLOW     := $(BUILD)/flow
STAMPS   := $(FLOW)/stamps
LOGS     := $(FLOW)/logs
KIT_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib))

export FLOW_HOME THREADS HASH_COLUMNS PLACE_TIMING_DRIVEN
export GRADE_SETTINGS := $(abspath $(GRADE))/grade.tcl
export FLOW_DIR       := $(abspath $(FLOW))
export TMPDIR         := /tmp

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
export RTL_FILES

SDC_FILES  := $(sort $(wildcard constraints/*.sdc))
FLOW_TCL   := flow/common.tcl $(SDC_FILES)

# ---------------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------------
digest = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))

GRADE_HASH     := $(call digest,grade,flow/grade_setup.tcl $(KIT_LIBS))
SYNTH_HASH     := $(call digest,$(GRADE_HASH) $(HASH_COLUMNS),flow/synth.tcl $(RTL_FILES))
FLOORPLAN_HASH := $(call digest,$(SYNTH_HASH),flow/floorplan.tcl $(FLOW_TCL))
SCAN_HASH      := $(call digest,$(FLOORPLAN_HASH),flow/scan.tcl $(FLOW_TCL))
PDN_HASH       := $(call digest,$(SCAN_HASH),flow/pdn.tcl $(FLOW_TCL))
GLOBAL_HASH    := $(call digest,$(PDN_HASH) $(PLACE_TIMING_DRIVEN),flow/global_place.tcl $(FLOW_TCL))
PLACE_HASH     := $(call digest,$(GLOBAL_HASH),flow/place.tcl flow/spares.tcl $(FLOW_TCL))
STITCH_HASH    := $(call digest,$(PLACE_HASH),flow/stitch.tcl $(FLOW_TCL))
CTS_HASH       := $(call digest,$(STITCH_HASH),flow/cts.tcl flow/repeaters.tcl $(FLOW_TCL))
GROUTE_HASH    := $(call digest,$(CTS_HASH),flow/global_route.tcl flow/repeaters.tcl $(FLOW_TCL))
ROUTE_HASH     := $(call digest,$(GROUTE_HASH),flow/route.tcl $(FLOW_TCL))
SLEW_HASH      := $(call digest,$(ROUTE_HASH),flow/slew.tcl flow/repeaters.tcl $(FLOW_TCL))
ECO_HASH       := $(call digest,$(SLEW_HASH),flow/eco.tcl $(FLOW_TCL))
FINISH_HASH    := $(call digest,$(ECO_HASH),flow/finish.tcl $(FLOW_TCL))
GDS_HASH       := $(call digest,$(FINISH_HASH),flow/gds.py)
DROP_HASH      := $(call digest,$(PDN_HASH),flow/drop.tcl $(FLOW_TCL))

OPENROAD := openroad -no_init -no_splash -exit

# One stage: clear its old stamp, run with a log and a time, stamp the hash.
define run
	@mkdir -p $(STAMPS) $(LOGS)
	@rm -f $(STAMPS)/$(1).*
	@echo "$(1): $(LOGS)/$(1).log"
	@/usr/bin/time -f "$(1) %e s, %M KB" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	    || (tail -30 $(LOGS)/$(1).log; exit 1)
	@cat $(LOGS)/$(1).time
	@echo $(3) > $@
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
.PHONY: grade synth floorplan scan pdn global-place place stitch cts global-route route slew eco finish gds drop drop-selftest \
        clean check-floorplan check-floorplan-selftest

grade:     $(STAMPS)/grade.$(GRADE_HASH)
synth:     $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
scan:      $(STAMPS)/scan.$(SCAN_HASH)
pdn:       $(STAMPS)/pdn.$(PDN_HASH)
global-place: $(STAMPS)/global_place.$(GLOBAL_HASH)
place:     $(STAMPS)/place.$(PLACE_HASH)
stitch:    $(STAMPS)/stitch.$(STITCH_HASH)
cts:       $(STAMPS)/cts.$(CTS_HASH)
global-route: $(STAMPS)/global_route.$(GROUTE_HASH)
route:     $(STAMPS)/route.$(ROUTE_HASH)
slew:      $(STAMPS)/slew.$(SLEW_HASH)
eco:       $(STAMPS)/eco.$(ECO_HASH)
finish:    $(STAMPS)/finish.$(FINISH_HASH)
gds:       $(STAMPS)/gds.$(GDS_HASH)
drop:      $(STAMPS)/drop.$(DROP_HASH)

$(STAMPS)/grade.$(GRADE_HASH):
	$(call run,grade,tclsh flow/grade_setup.tcl $(GRADE),$(GRADE_HASH))

$(STAMPS)/synth.$(SYNTH_HASH): $(STAMPS)/grade.$(GRADE_HASH)
	$(call run,synth,yosys -c flow/synth.tcl,$(SYNTH_HASH))

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl,$(FLOORPLAN_HASH))

$(STAMPS)/scan.$(SCAN_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(call run,scan,$(OPENROAD) flow/scan.tcl,$(SCAN_HASH))

$(STAMPS)/pdn.$(PDN_HASH): $(STAMPS)/scan.$(SCAN_HASH)
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl,$(PDN_HASH))

$(STAMPS)/global_place.$(GLOBAL_HASH): $(STAMPS)/pdn.$(PDN_HASH)
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl,$(GLOBAL_HASH))

$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/global_place.$(GLOBAL_HASH)
	$(call run,place,$(OPENROAD) flow/place.tcl,$(PLACE_HASH))

$(STAMPS)/stitch.$(STITCH_HASH): $(STAMPS)/place.$(PLACE_HASH)
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl,$(STITCH_HASH))

$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/stitch.$(STITCH_HASH)
	$(call run,cts,$(OPENROAD) flow/cts.tcl,$(CTS_HASH))

$(STAMPS)/global_route.$(GROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl,$(GROUTE_HASH))

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/global_route.$(GROUTE_HASH)
	$(call run,route,$(OPENROAD) flow/route.tcl,$(ROUTE_HASH))

$(STAMPS)/slew.$(SLEW_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	$(call run,slew,$(OPENROAD) flow/slew.tcl,$(SLEW_HASH))

$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/slew.$(SLEW_HASH)
	$(call run,eco,$(OPENROAD) flow/eco.tcl,$(ECO_HASH))

$(STAMPS)/finish.$(FINISH_HASH): $(STAMPS)/eco.$(ECO_HASH)
	$(call run,finish,$(OPENROAD) flow/finish.tcl,$(FINISH_HASH))

$(STAMPS)/gds.$(GDS_HASH): $(STAMPS)/finish.$(FINISH_HASH)
	$(call run,gds,$(PYTHON_EXE) flow/gds.py $(FLOW),$(GDS_HASH))

# ---------------------------------------------------------------------------
# Static drop estimate of the grid
# ---------------------------------------------------------------------------
$(STAMPS)/drop.$(DROP_HASH): $(STAMPS)/pdn.$(PDN_HASH)
	$(call run,drop,$(OPENROAD) flow/drop.tcl,$(DROP_HASH))

# Every macro at three times its power must push the row over its limit.
drop-selftest: pdn
	@if DROP_PERTURB=tests/cases/drop_hot_row.tcl $(OPENROAD) flow/drop.tcl > $(LOGS)/drop_selftest.log 2>&1; then \
	    echo "tests/cases/drop_hot_row.tcl: the estimate passed a hot macro row"; exit 1; \
	fi
	@grep -q "^FAIL  macro row drop" $(LOGS)/drop_selftest.log \
	    || (echo "tests/cases/drop_hot_row.tcl: no row verdict"; tail -20 $(LOGS)/drop_selftest.log; exit 1)
	@echo "tests/cases/drop_hot_row.tcl: fails on the macro row as it must"

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
CHECK := $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: stitch
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW)/floorplan.odb $(CHECK)
	CHECK_STAGE=place     CHECK_DB=$(FLOW)/stitch.odb    $(CHECK)

# Each case breaks one rule on the floorplan or on the stitched placement
# (named on its database line); the check must fail on it.
SELFTEST_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-floorplan-selftest: floorplan stitch
	@test -n "$(SELFTEST_CASES)" || (echo "no floorplan cases under tests/cases"; exit 1)
	@for case in $(SELFTEST_CASES); do \
	    rule=$$(sed -n 's/^# breaks: *//p' $$case); \
	    database=$$(sed -n 's/^# database: *//p' $$case); \
	    database=$${database:-floorplan}; \
	    stage=$$([ $$database = floorplan ] && echo floorplan || echo place); \
	    if CHECK_STAGE=$$stage CHECK_DB=$(FLOW)/$$database.odb CHECK_PERTURB=$$case \
	        $(CHECK) > $(LOGS)/selftest.log 2>&1; then \
	        echo "$$case: the check passed a broken floorplan"; exit 1; \
	    fi; \
	    grep -q "^FAIL  *$$rule" $(LOGS)/selftest.log \
	        || (echo "$$case: rule $$rule did not fail"; cat $(LOGS)/selftest.log; exit 1); \
	    echo "$$case: fails on $$rule as it must"; \
	done

clean:
	rm -rf $(FLOW) $(GRADE)

# ---------------------------------------------------------------------------
# Tests and own checks
# ---------------------------------------------------------------------------
.PHONY: ci model cases vt-share vt-share-final reset-x bench-assert-selftest

ci:
	scripts/ci.sh

model:
	python3 -m pytest -q model

# Regenerates the testbench cases from the reference model
cases:
	python3 tests/cases/gen_cases.py

vt-share: stitch
	DB=$(FLOW)/stitch.odb DEF=$(FLOW)/stitch.def $(OPENROAD) scripts/write_def.tcl > $(LOGS)/write_def.log 2>&1
	python3 scripts/check_vt_share.py $(FLOW)/stitch.def

vt-share-final: finish
	python3 scripts/check_vt_share.py $(FLOW)/final.def

reset-x:
	scripts/check_reset_x.sh

# Each lookup condition, forced on the RTL for one cycle, must stop the bench
# with the assertion of its name; the run with nothing forced must pass.
ASSERT_CASES := read_beside_write piece_read_lost
ASSERT_BUILD := $(BUILD)/bench_assert

bench-assert-selftest:
	@mkdir -p $(ASSERT_BUILD)
	@verilator --binary -j $(THREADS) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module forced_conditions \
	    -o bench --Mdir $(ASSERT_BUILD)/obj $(RTL_FILES) rtl/models/*.sv tb/tag_enforcer_tb.sv \
	    tb/lookup_control_checks.sv tests/cases/bench_assert/*.sv > $(ASSERT_BUILD)/build.log 2>&1 \
	    || (tail -20 $(ASSERT_BUILD)/build.log; echo "bench-assert-selftest: the bench did not build"; exit 1)
	@if $(ASSERT_BUILD)/obj/bench +test=fragments > $(ASSERT_BUILD)/none.log 2>&1 \
	    && grep -q "^BENCH PASS" $(ASSERT_BUILD)/none.log && ! grep -q "^BENCH FAIL" $(ASSERT_BUILD)/none.log; then \
	    echo "nothing forced: the bench passes"; \
	else \
	    echo "nothing forced: the bench did not pass"; tail -20 $(ASSERT_BUILD)/none.log; exit 1; \
	fi
	@for condition in $(ASSERT_CASES); do \
	    if $(ASSERT_BUILD)/obj/bench +test=fragments +force=$$condition > $(ASSERT_BUILD)/$$condition.log 2>&1 \
	        && ! grep -q "^BENCH FAIL" $(ASSERT_BUILD)/$$condition.log; then \
	        echo "$$condition: the bench passed with the condition forced"; exit 1; \
	    fi; \
	    grep -q "Assertion failed in .*\.checks\.$$condition:" $(ASSERT_BUILD)/$$condition.log \
	        || { echo "$$condition: its assertion did not fail"; tail -20 $(ASSERT_BUILD)/$$condition.log; exit 1; }; \
	    echo "$$condition: the bench fails on its assertion as it must"; \
	done

# The layout picture of the README, made by scripts/layout_picture.py
.PHONY: picture picture-final
picture: stitch
	openroad -python -no_splash -exit scripts/layout_picture.py dump $(FLOW)/stitch.odb $(FLOW)/boxes.csv \
	    > $(LOGS)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py render $(FLOW)/boxes.csv runs/layout_place.png

picture-final: finish
	openroad -python -no_splash -exit scripts/layout_picture.py dump $(FLOW)/final.odb $(FLOW)/boxes_final.csv \
	    > $(LOGS)/picture_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py render $(FLOW)/boxes_final.csv runs/layout_final.png

# ---------------------------------------------------------------------------
# Supply feed points for signoff
# ---------------------------------------------------------------------------
# signoff/power_sources.toml is generated from the power grid by
# scripts/power_sources.py and committed; this target writes it again.
.PHONY: power-sources
power-sources: pdn
	openroad -python -no_splash -exit scripts/power_sources.py $(FLOW)/pdn.odb signoff/power_sources.toml

# ---------------------------------------------------------------------------
# Own checks on the routed design
# ---------------------------------------------------------------------------
.PHONY: scan-sim scan-sim-selftest clock-wire clock-skew clock-slew clock-slew-selftest handoff signoff utilization

# Utilization at every stage, and its check failing on bad reports
utilization: finish
	python3 scripts/check_utilization.py $(FLOW)/reports
	! python3 scripts/check_utilization.py tests/cases/utilization place cts > /dev/null

# Scan shift through every chain of the final netlist, and once more with
# chain 3 broken, which must fail.
scan-sim: finish
	python3 scripts/scan_shift_sim.py $(FLOW)/final.v $(FLOW)/reports/stitch_chains.txt

scan-sim-selftest: finish
	@if python3 scripts/scan_shift_sim.py $(FLOW)/final.v $(FLOW)/reports/stitch_chains.txt --break-chain 3 \
	    > $(LOGS)/scan_sim_selftest.log 2>&1; then \
	    echo "scan_shift_sim passed a broken chain"; exit 1; fi
	@grep -q "^SCAN_SHIFT FAIL" $(LOGS)/scan_sim_selftest.log \
	    || (echo "scan_shift_sim: no verdict on the broken chain"; tail -20 $(LOGS)/scan_sim_selftest.log; exit 1)
	@echo "scan_shift_sim fails on a broken chain 3 as it must"

# Clock wire length by layer (trunk on M6 and M7 apart from pin access)
clock-wire: finish
	set -o pipefail; openroad -python -no_splash -exit scripts/clock_wire_report.py $(FLOW)/final.odb \
	    | tee $(FLOW)/reports/clock_wire.txt

# Latency and skew per clock and corner on the extracted design
clock-skew: finish
	SKEW_DB=$(FLOW)/final.odb SKEW_SPEF=$(FLOW)/final.spef SKEW_OUT=$(FLOW)/reports/clock_skew.txt \
	    $(OPENROAD) scripts/clock_skew_report.tcl

# Transition on clock paths against the constraints' clock-path cap, every
# mode and corner on the extracted design; and the check failing on a clock
# net that is over the cap and passing one that is within it.
clock-slew: finish
	CLOCK_SLEW_DB=$(FLOW)/final.odb CLOCK_SLEW_SPEF=$(FLOW)/final.spef \
	    CLOCK_SLEW_OUT=$(FLOW)/reports/clock_slew.txt $(OPENROAD) scripts/clock_slew_check.tcl

CLOCK_SLEW_CASE = CLOCK_SLEW_VERILOG=tests/cases/clock_slew/$(1).v CLOCK_SLEW_TOP=clock_slew_$(1) \
    CLOCK_SLEW_SDC=tests/cases/clock_slew/case.sdc CLOCK_SLEW_MODES=case \
    $(OPENROAD) scripts/clock_slew_check.tcl > $(LOGS)/clock_slew_$(1).log 2>&1

clock-slew-selftest: $(STAMPS)/grade.$(GRADE_HASH)
	@mkdir -p $(LOGS)
	@if $(call CLOCK_SLEW_CASE,over); then \
	    echo "clock_slew_check passed a clock net over the cap"; exit 1; fi
	@grep -q "^CLOCK_SLEW FAIL" $(LOGS)/clock_slew_over.log \
	    || (echo "clock_slew_check: no verdict on the net over the cap"; tail -20 $(LOGS)/clock_slew_over.log; exit 1)
	@$(call CLOCK_SLEW_CASE,within) \
	    || (echo "clock_slew_check failed a clock net within the cap"; tail -20 $(LOGS)/clock_slew_within.log; exit 1)
	@grep -q "^CLOCK_SLEW PASS" $(LOGS)/clock_slew_within.log \
	    || (echo "clock_slew_check: no pass on the net within the cap"; exit 1)
	@echo "clock_slew_check fails on the net over the cap and passes the one within, as it must"

# Hand-off views: GDS, LEF, Liberty per corner, netlists, SPEF and SDC, with
# a manifest naming the run (make handoff RUN_NAME=run8), commit and database
RUN_NAME     ?= unnamed
HANDOFF_HASH := $(call digest,$(GDS_HASH) $(RUN_NAME),flow/handoff.tcl flow/spares.tcl $(FLOW_TCL))

handoff: $(STAMPS)/handoff.$(HANDOFF_HASH)

$(STAMPS)/handoff.$(HANDOFF_HASH): $(STAMPS)/gds.$(GDS_HASH)
	$(call run,handoff,env RUN_NAME=$(RUN_NAME) $(OPENROAD) flow/handoff.tcl,$(HANDOFF_HASH))
	@cat $(FLOW)/handoff/MANIFEST.txt

# The whole sign-off run, recorded into runs/signoff.csv. Every own check
# runs, and a failing one fails the target after the sign-off run.
OWN_CHECKS := scan-sim scan-sim-selftest clock-wire clock-skew clock-slew clock-slew-selftest vt-share vt-share-final reset-x utilization \
              handoff-check handoff-check-selftest

signoff: gds handoff
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	signoff run signoff/tag_enforcer.toml -j $(THREADS) --out build/signoff/whole --record \
	    | tee $(BUILD)/signoff_whole.log; \
	status=$${PIPESTATUS[0]}; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off read-back
# ---------------------------------------------------------------------------
.PHONY: handoff-check handoff-check-selftest

handoff-check: handoff
	scripts/check_handoff.sh $(FLOW)/handoff

# Each case breaks one view in a linked copy of the hand-off folder (named on
# its breaks line); the read-back must fail on it.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff_*.sh))
BROKEN        := $(FLOW)/handoff_broken

handoff-check-selftest: handoff
	@test -n "$(HANDOFF_CASES)" || (echo "no hand-off cases under tests/cases"; exit 1)
	@for case in $(HANDOFF_CASES); do \
	    rule=$$(sed -n 's/^# breaks: *//p' $$case); \
	    rm -rf $(BROKEN) && mkdir -p $(BROKEN); \
	    for view in $(FLOW)/handoff/*; do ln -s $$(realpath $$view) $(BROKEN)/; done; \
	    bash $$case $(BROKEN) || { echo "$$case: the copy could not be broken"; exit 1; }; \
	    if scripts/check_handoff.sh $(BROKEN) > $(LOGS)/handoff_selftest.log 2>&1; then \
	        echo "$$case: the read-back passed a broken view"; exit 1; \
	    fi; \
	    grep -Eq "FAIL +$$rule |session $$rule failed" $(LOGS)/handoff_selftest.log \
	        || { echo "$$case: $$rule did not fail"; tail -30 $(LOGS)/handoff_selftest.log; exit 1; }; \
	    echo "$$case: fails on $$rule as it must"; \
	done
	@rm -rf $(BROKEN)
