# ===========================================================================
# Makefile  Implementation flow of acic
# ===========================================================================

DESIGN    := acic
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR   ?= rtl
THREADS    = 8
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs

YOSYS     ?= yosys
OPENROAD  ?= openroad -no_splash -exit

export BUILD_DIR RTL_DIR THREADS

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
SETTINGS         := flow/settings.tcl
SYNTH_INPUTS      = flow/synth.tcl $(SETTINGS) $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOORPLAN_INPUTS  = flow/floorplan.tcl flow/scan.tcl flow/channels.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/synth.v
PDN_INPUTS        = flow/pdn.tcl $(SETTINGS) $(BUILD_DIR)/1_floorplan.odb
PLACE_INPUTS      = flow/place.tcl flow/scan.tcl flow/channels.tcl flow/repair.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/2_pdn.odb
CTS_INPUTS        = flow/cts.tcl flow/channels.tcl flow/repair.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/3_place.odb
GROUTE_INPUTS     = flow/global_route.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/4_cts.odb
ROUTE_INPUTS      = flow/route.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_1_global_route.odb
ECO_INPUTS        = flow/eco.tcl flow/eco_second.tcl flow/eco_steps.tcl flow/skew.tcl flow/opens.tcl flow/extract.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_route.odb
FINISH_INPUTS     = flow/finish.tcl flow/stream.py $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_3_eco.odb

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# they change, so that a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	@mkdir -p $(LOGS)
	$(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log
endef

.PHONY: synth floorplan pdn place ci-flow check-floorplan cts global-route route eco finish clean FORCE \
        ci test-model bench early cases views own-checks check-layout check-current-density signoff

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(BUILD_DIR)/synth.v

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@cat $(BUILD_DIR)/reports/synth_units.txt

# ---------------------------------------------------------------------------
# Floorplan and power grid
# ---------------------------------------------------------------------------
floorplan: $(BUILD_DIR)/1_floorplan.odb

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_openroad,flow/floorplan.tcl,floorplan)

pdn: $(BUILD_DIR)/2_pdn.odb

$(STAMPS)/pdn.sha: $(BUILD_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))

$(BUILD_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_openroad,flow/pdn.tcl,pdn)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
place: $(BUILD_DIR)/3_place.odb

$(STAMPS)/place.sha: $(BUILD_DIR)/2_pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(call run_openroad,flow/place.tcl,place)
	@cat $(BUILD_DIR)/reports/place_timing.txt | head -2

# ---------------------------------------------------------------------------
# Continuous integration: the flow through placement and its checks
# ---------------------------------------------------------------------------
ci-flow: $(BUILD_DIR)/3_place.odb check-floorplan

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(call run_openroad,scripts/check_floorplan.tcl,check_floorplan)

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------
cts: $(BUILD_DIR)/4_cts.odb

$(STAMPS)/cts.sha: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run_openroad,flow/cts.tcl,cts)

global-route: $(BUILD_DIR)/5_1_global_route.odb

$(STAMPS)/global_route.sha: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(GROUTE_INPUTS))

$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/global_route.sha
	$(call run_openroad,flow/global_route.tcl,global_route)

route: $(BUILD_DIR)/5_route.odb

$(STAMPS)/route.sha: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(call run_openroad,flow/route.tcl,route)

# Timing ECO on the routed database, against its own extraction
eco: $(BUILD_DIR)/5_3_eco.odb

$(STAMPS)/eco.sha: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

# Each round runs in a session of its own (see flow/eco_steps.tcl).
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call run_openroad,flow/eco.tcl,eco)
	$(call run_openroad,flow/eco_second.tcl,eco_second)
	@cat $(BUILD_DIR)/reports/eco_timing.txt

finish: $(BUILD_DIR)/6_final.odb

$(STAMPS)/finish.sha: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sha
	$(call run_openroad,flow/finish.tcl,finish)

clean:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Tests and sign-off
# ---------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_JOBS  = 8

test-model:
	python3 -m pytest model -q

cases:
	python3 tests/gen_cases.py

bench:
	$(SIGNOFF) run signoff/acic.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j $(SIGNOFF_JOBS)

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run signoff/acic.toml --early $(BUILD_DIR)/3_place.odb -j $(SIGNOFF_JOBS)

ci: test-model bench ci-flow early

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Liberty is written one corner a session and constraints one mode a session.
VIEW_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

views: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(VIEW_DIR) $(LOGS)
	cp $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(corner).spef) $(VIEW_DIR)/
	$(call run_openroad,flow/abstract.tcl,views_abstract)
	@for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$mode.log || exit 1; \
	done

# ---------------------------------------------------------------------------
# The project's own checks on the final design, beside the sign-off command
# ---------------------------------------------------------------------------
FINAL_DB := $(BUILD_DIR)/6_final.odb

# All but the current density, which reads the sign-off command's IR
# results, need only the final design.
own-checks: $(FINAL_DB)
	@status=0; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) check-current-density || status=1; \
	exit $$status

check-current-density: $(FINAL_DB)
	@mkdir -p $(LOGS)
	openroad -no_splash -exit -python scripts/current_density.py $(FINAL_DB) build/signoff/$(DESIGN)/ir > $(LOGS)/check_current_density.log 2>&1 \
	    || { echo "FAIL current density"; tail -n 3 $(LOGS)/check_current_density.log; exit 1; }
	@tail -n 3 $(LOGS)/check_current_density.log

check-layout: $(FINAL_DB)
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in slow typ fast; do \
	    CORNER=$$corner DB=$(FINAL_DB) SPEF=$(BUILD_DIR)/$(DESIGN)_$$corner.spef \
	        $(OPENROAD) scripts/clock_insertion.tcl > $(LOGS)/check_clock_$$corner.log 2>&1 \
	        || { echo "FAIL clock insertion and skew, $$corner"; status=1; }; \
	done; \
	openroad -no_splash -exit -python scripts/hold_share.py $(FINAL_DB) > $(LOGS)/check_hold_share.log 2>&1 \
	    || { echo "FAIL hold-buffer share"; status=1; }; \
	openroad -no_splash -exit -python scripts/utilization.py $(BUILD_DIR)/1_floorplan.odb $(FINAL_DB) > $(LOGS)/check_utilization.log 2>&1 \
	    || { echo "FAIL utilization"; status=1; }; \
	for mode in func shift; do \
	    SDC=constraints/acic_$$mode.sdc DB=$(FINAL_DB) $(OPENROAD) scripts/exceptions.tcl > $(LOGS)/check_exceptions_$$mode.log 2>&1 \
	        || { echo "FAIL exceptions, $$mode"; status=1; }; \
	done; \
	python3 scripts/scan_shift.py --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/scan_chains.txt > $(LOGS)/check_scan_shift.log 2>&1 \
	    || { echo "FAIL scan shift"; status=1; }; \
	python3 scripts/reset_x.py --netlist $(BUILD_DIR)/final.v > $(LOGS)/check_reset_x.log 2>&1 \
	    || { echo "FAIL unknown outputs after reset"; status=1; }; \
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(BUILD_DIR)/final.def > $(LOGS)/check_views.log 2>&1 \
	    || { echo "FAIL hand-off views"; status=1; }; \
	CHECK_ODB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_final.log 2>&1 \
	    || { echo "FAIL floorplan and fences on the final database"; status=1; }; \
	$${PYTHON_EXE:-python3} scripts/check_stack_drc.py $(BUILD_DIR)/final.gds --work $(BUILD_DIR)/stack_drc --threads $(THREADS) \
	    > $(LOGS)/check_stack_drc.log 2>&1 || { echo "FAIL DRC of the merged burst SRAM stack"; status=1; }; \
	tail -n 3 $(LOGS)/check_*.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Sign-off: the whole design from a clean checkout, then every check
# ---------------------------------------------------------------------------
# Both the sign-off command and the own checks always run, side by side.
# Only SIGNOFF PASS and every own check passing end without an error.
SIGNOFF_LOG := $(LOGS)/signoff.log
OWN_LOG     := $(LOGS)/own_checks.log

signoff: $(FINAL_DB) views
	@status=0; \
	$(MAKE) check-layout > $(OWN_LOG) 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/acic.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || { echo "make signoff: the verdict is not SIGNOFF PASS"; status=1; }; \
	$(MAKE) check-current-density || status=1; \
	wait $$own || status=1; \
	cat $(OWN_LOG); \
	exit $$status
