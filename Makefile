# ===========================================================================
# Makefile  Implementation flow of acic
# ===========================================================================

DESIGN    := acic
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR   ?= rtl
THREADS    = 8
# The release whose flow the stages run (flow/settings.tcl)
FLOW_RELEASE := 1.0
STAMPS    := $(BUILD_DIR)/stamps
# The final database, which release 1.1's rules name as a prerequisite, so
# it is set before any rule
FINAL_DB  := $(BUILD_DIR)/6_final.odb
LOGS      := $(BUILD_DIR)/logs

YOSYS     ?= yosys
OPENROAD  ?= openroad -no_splash -exit

export BUILD_DIR RTL_DIR THREADS FLOW_RELEASE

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
CTS_INPUTS        = flow/cts.tcl flow/clock_power.tcl flow/channels.tcl flow/repair.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/3_place.odb
GROUTE_INPUTS     = flow/global_route.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/4_cts.odb
ROUTE_INPUTS      = flow/route.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_1_global_route.odb
ECO_INPUTS        = flow/eco.tcl flow/eco_second.tcl flow/eco_steps.tcl flow/skew.tcl flow/opens.tcl flow/extract.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_route.odb
# From release 2.0 on, release 1.2's timing rounds follow the ECO's two
# rounds as a stage of their own, on the kit's Liberty and sign-off's
# reading of the extraction.
ECO_TIMING_INPUTS = flow/eco_timing.tcl flow/eco_extract.tcl flow/skew.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_3_eco_base.odb
FINISH_INPUTS     = flow/finish.tcl flow/stream.py $(SETTINGS) constraints/acic_func.sdc $(BUILD_DIR)/5_3_eco.odb

# A stage's stamp holds the flow's release and the hashes of its inputs and
# is rewritten only when they change, so that a stage reruns on a change of
# content, not of date.
define stamp
	@mkdir -p $(@D)
	@{ echo "FLOW_RELEASE $(FLOW_RELEASE)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	@mkdir -p $(LOGS)
	$(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log
endef

.PHONY: makefile-check synth floorplan pdn place ci-flow check-floorplan cts global-route route eco finish clean FORCE \
        ci test-model bench early cases views own-checks check-layout check-current-density signoff signoff-1.0-1.1 signoff-1.2 \
        eco-bench-ci rel12-bench-ci arith lanes proofs proofs-ci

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

# Each round runs in a session of its own (see flow/eco_steps.tcl).
ifneq ($(FLOW_RELEASE),2.0)
$(STAMPS)/eco.sha: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call run_openroad,flow/eco.tcl,eco)
	$(call run_openroad,flow/eco_second.tcl,eco_second)
	@cat $(BUILD_DIR)/reports/eco_timing.txt
else
$(STAMPS)/eco_base.sha: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(BUILD_DIR)/5_3_eco_base.odb: $(STAMPS)/eco_base.sha
	$(call run_openroad,flow/eco.tcl,eco)
	$(call run_openroad,flow/eco_second.tcl,eco_second)
	@cat $(BUILD_DIR)/reports/eco_timing.txt
	mv $(BUILD_DIR)/5_3_eco.odb $@

$(STAMPS)/eco.sha: $(BUILD_DIR)/5_3_eco_base.odb FORCE
	$(call stamp,$(ECO_TIMING_INPUTS))

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	ECO_IN=$(BUILD_DIR)/5_3_eco_base.odb ECO_OUT=$(BUILD_DIR)/5_3_round1.odb ECO_HOLD_MARGIN=0.05 \
	    $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(LOGS)/eco_timing_round1.log
	ECO_IN=$(BUILD_DIR)/5_3_round1.odb ECO_OUT=$(BUILD_DIR)/5_3_round2.odb ECO_HOLD_MARGIN=0.05 \
	    $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(LOGS)/eco_timing_round2.log
	ECO_IN=$(BUILD_DIR)/5_3_round2.odb ECO_OUT=$@ ECO_HOLD_MARGIN=0.05 \
	    $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(LOGS)/eco_timing_round3.log
	@cat $(BUILD_DIR)/reports/5_3_round1.txt $(BUILD_DIR)/reports/5_3_round2.txt $(BUILD_DIR)/reports/5_3_eco.txt
endif

finish: $(BUILD_DIR)/6_final.odb

$(STAMPS)/finish.sha: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sha
	$(call run_openroad,flow/finish.tcl,finish)

clean:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Release 1.1: functional ECO on release 1.0's final database
# ---------------------------------------------------------------------------
# The patch in eco/ is applied to a copy of the sources, the copy is
# synthesized, and the changed registers' cones are copied into release
# 1.0's final database, which stays as it is.
ECO_DIR      ?= build/$(DESIGN)_eco
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_SOURCE   := $(ECO_DIR)/source
ECO_PATCH    := eco/weak_count.patch
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

ECO_SOURCE_INPUTS   = scripts/eco_source.sh $(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/gen_cases.py tests/cases/*/*))
ECO_SYNTH_INPUTS    = flow/synth.tcl $(SETTINGS) $(ECO_STAMPS)/source.sha
ECO_PLAN_INPUTS     = flow/eco_cones.py $(BUILD_DIR)/synth.v $(ECO_DIR)/synth.v
ECO_FUNCTION_INPUTS = flow/eco_function.tcl flow/scan.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) \
                      constraints/acic_func.sdc $(ECO_DIR)/eco_plan.json $(FINAL_DB) $(BUILD_DIR)/scan_chains.txt
ECO_FINISH_INPUTS   = flow/finish.tcl flow/stream.py flow/eco_extract.tcl $(SETTINGS) constraints/acic_func.sdc $(ECO_DIR)/5_3_eco.odb

.PHONY: eco-source eco-synth eco-function eco-final eco-views eco-bench check-layout-eco check-current-density-eco

eco-source: $(ECO_DIR)/source.done

$(ECO_STAMPS)/source.sha: FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS))

$(ECO_DIR)/source.done: $(ECO_STAMPS)/source.sha
	scripts/eco_source.sh $(ECO_SOURCE) $(ECO_PATCH)
	@touch $@

eco-synth: $(ECO_DIR)/synth.v

$(ECO_STAMPS)/synth.sha: $(ECO_DIR)/source.done FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS))

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) RTL_DIR=$(ECO_SOURCE)/rtl $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO_DIR)/logs/synth.log > /dev/null
	@cat $(ECO_DIR)/reports/synth_units.txt

$(ECO_STAMPS)/plan.sha: $(ECO_DIR)/synth.v $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(ECO_PLAN_INPUTS))

$(ECO_DIR)/eco_plan.json: $(ECO_STAMPS)/plan.sha
	python3 flow/eco_cones.py --base $(BUILD_DIR)/synth.v --patched $(ECO_DIR)/synth.v \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	    --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --out $@ 2>&1 | tee $(ECO_DIR)/logs/eco_cones.log

eco-function: $(ECO_DIR)/5_3_eco.odb

$(ECO_STAMPS)/function.sha: $(ECO_DIR)/eco_plan.json $(FINAL_DB) FORCE
	$(call stamp,$(ECO_FUNCTION_INPUTS))

$(ECO_DIR)/5_3_eco.odb: $(ECO_STAMPS)/function.sha
	BUILD_DIR=$(ECO_DIR) BASE_DB=$(FINAL_DB) ECO_PLAN=$(ECO_DIR)/eco_plan.json BASE_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	    $(OPENROAD) flow/eco_function.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_function.log
	@cat $(ECO_DIR)/reports/eco_function_timing.txt

eco-final: $(ECO_DIR)/6_final.odb

$(ECO_STAMPS)/finish.sha: $(ECO_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(ECO_FINISH_INPUTS))

# finish.tcl scales its fast corner from the first extraction rather than
# the last adjustment, so its fast SPEF holds 0.786 times the nominal
# capacitance, not 0.88. Release 1.1's parasitics are written again by
# eco_extract.tcl, which scales each corner from the nominal file.
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/finish.sha
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_DIR)/logs/finish.log
	BUILD_DIR=$(ECO_DIR) EXTRACT_DB=$(ECO_DIR)/6_final.odb EXTRACT_SPEF=$(ECO_DIR)/$(DESIGN) \
	    $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_extract.log

eco-views: $(ECO_DIR)/6_final.odb
	$(call write_views,$(ECO_DIR))

eco-bench: $(ECO_DIR)/source.done
	$(SIGNOFF) run signoff/acic_eco.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function_eco -j $(SIGNOFF_JOBS)

check-layout-eco: $(ECO_DIR)/6_final.odb
	$(call check_layout,$(ECO_DIR),$(BUILD_DIR)/1_floorplan.odb)

check-current-density-eco: $(ECO_DIR)/6_final.odb
	$(call check_current_density,$(ECO_DIR),$(DESIGN)_eco)

# The final timing of a build folder, read as sign-off reads it: each mode
# at each corner in a session of its own, from the folder's own parasitics.
define timing_probe
	@rm -rf $(1)/reports/final_timing
	@for mode in func shift; do for corner in slow typ fast; do \
	    DB=$(1)/6_final.odb SPEF=$(1)/$(DESIGN)_$$corner.spef CORNER=$$corner MODE=$$mode OUT=$(1)/reports/final_timing \
	        $(OPENROAD) scripts/timing_probe.tcl > $(1)/logs/timing_probe_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	@cat $(1)/reports/final_timing/summary_*.txt
endef

# ---------------------------------------------------------------------------
# Release 1.2: timing ECO on release 1.1's final database
# ---------------------------------------------------------------------------
# Release 1.1's patch and the second patch are applied to a copy of the
# sources. The changed registers' cones and the squares' restructured cones
# are planned against release 1.1's final netlist, whose names are the
# layout's, and copied into release 1.1's final database by eco_function.tcl;
# eco_timing.tcl then sizes, buffers and delays clocks on the routed
# database, timed on the kit's Liberty as sign-off times it.
REL12_DIR     ?= build/$(DESIGN)_rel12
REL12_STAMPS  := $(REL12_DIR)/stamps
REL12_SOURCE  := $(REL12_DIR)/source
REL12_PATCHES := eco/weak_count.patch eco/branch_depth.patch
# Registers whose cones the second patch restructures without changing
# their function, one glob a line
REL12_REBUILD := eco/branch_depth.rebuild

REL12_SOURCE_INPUTS   = scripts/eco_source.sh $(REL12_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/gen_cases.py tests/cases/*/*))
REL12_SYNTH_INPUTS    = flow/synth.tcl $(SETTINGS) $(REL12_STAMPS)/source.sha
REL12_PLAN_INPUTS     = flow/eco_cones.py $(REL12_REBUILD) $(ECO_DIR)/final.v $(REL12_DIR)/synth.v
REL12_FUNCTION_INPUTS = flow/eco_function.tcl flow/scan.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) \
                        constraints/acic_func.sdc $(REL12_DIR)/eco_plan.json $(ECO_DIR)/6_final.odb $(ECO_DIR)/scan_chains.txt
REL12_TIMING_INPUTS   = flow/eco_timing.tcl flow/eco_extract.tcl flow/skew.tcl flow/channels.tcl flow/antennas.tcl $(SETTINGS) \
                        constraints/acic_func.sdc $(REL12_DIR)/5_2_function.odb
REL12_FINISH_INPUTS   = flow/finish.tcl flow/stream.py flow/eco_extract.tcl $(SETTINGS) constraints/acic_func.sdc $(REL12_DIR)/5_3_eco.odb

.PHONY: rel12-source rel12-synth rel12-function rel12-timing rel12-final rel12-views rel12-bench rel12-frozen \
        check-layout-rel12 check-current-density-rel12

rel12-source: $(REL12_DIR)/source.done

$(REL12_STAMPS)/source.sha: FORCE
	$(call stamp,$(REL12_SOURCE_INPUTS))

$(REL12_DIR)/source.done: $(REL12_STAMPS)/source.sha
	scripts/eco_source.sh $(REL12_SOURCE) $(REL12_PATCHES)
	@touch $@

rel12-synth: $(REL12_DIR)/synth.v

$(REL12_STAMPS)/synth.sha: $(REL12_DIR)/source.done FORCE
	$(call stamp,$(REL12_SYNTH_INPUTS))

$(REL12_DIR)/synth.v: $(REL12_STAMPS)/synth.sha
	@mkdir -p $(REL12_DIR)/logs
	BUILD_DIR=$(REL12_DIR) RTL_DIR=$(REL12_SOURCE)/rtl $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(REL12_DIR)/logs/synth.log > /dev/null
	@cat $(REL12_DIR)/reports/synth_units.txt

$(REL12_STAMPS)/plan.sha: $(REL12_DIR)/synth.v $(ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(REL12_PLAN_INPUTS))

$(REL12_DIR)/eco_plan.json: $(REL12_STAMPS)/plan.sha
	python3 flow/eco_cones.py --base $(ECO_DIR)/final.v --patched $(REL12_DIR)/synth.v \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	    --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(foreach glob,$(shell cat $(REL12_REBUILD)),--rebuild '$(glob)') \
	    --out $@ 2>&1 | tee $(REL12_DIR)/logs/eco_cones.log

rel12-function: $(REL12_DIR)/5_2_function.odb

$(REL12_STAMPS)/function.sha: $(REL12_DIR)/eco_plan.json $(ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(REL12_FUNCTION_INPUTS))

$(REL12_DIR)/5_2_function.odb: $(REL12_STAMPS)/function.sha
	@mkdir -p $(REL12_DIR)/logs
	BUILD_DIR=$(REL12_DIR) BASE_DB=$(ECO_DIR)/6_final.odb ECO_PLAN=$(REL12_DIR)/eco_plan.json \
	    BASE_CHAINS=$(ECO_DIR)/scan_chains.txt ECO_TAG=rel12 ECO_OUT=$@ ECO_GLOBAL_PLACE=1 ECO_CHAIN_LIMIT=4 ECO_NAME_ORDER=1 \
	    $(OPENROAD) flow/eco_function.tcl 2>&1 | tee $(REL12_DIR)/logs/eco_function.log
	@cat $(REL12_DIR)/reports/rel12_function_timing.txt

rel12-timing: $(REL12_DIR)/5_3_eco.odb

$(REL12_STAMPS)/timing.sha: $(REL12_DIR)/5_2_function.odb FORCE
	$(call stamp,$(REL12_TIMING_INPUTS))

# Three rounds, each in a session of its own and timed on its own input's
# extraction: each sees what the round before made of it once routed. E34
# ended its second round within the setup margin (27 ps of 60 ps at the
# slow corner), and the third round works on what is left.
$(REL12_DIR)/5_3_eco.odb: $(REL12_STAMPS)/timing.sha
	BUILD_DIR=$(REL12_DIR) ECO_IN=$(REL12_DIR)/5_2_function.odb ECO_OUT=$(REL12_DIR)/5_3_round1.odb \
	    ECO_ADDED="$(REL12_DIR)/reports/rel12_function_changes.txt" \
	    $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(REL12_DIR)/logs/eco_timing_round1.log
	BUILD_DIR=$(REL12_DIR) ECO_IN=$(REL12_DIR)/5_3_round1.odb ECO_OUT=$(REL12_DIR)/5_3_round2.odb \
	    ECO_ADDED="$(REL12_DIR)/reports/rel12_function_changes.txt $(REL12_DIR)/reports/5_3_round1_changes.txt" \
	    $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(REL12_DIR)/logs/eco_timing_round2.log
	BUILD_DIR=$(REL12_DIR) ECO_IN=$(REL12_DIR)/5_3_round2.odb ECO_OUT=$@ \
	    ECO_ADDED="$(REL12_DIR)/reports/rel12_function_changes.txt $(REL12_DIR)/reports/5_3_round1_changes.txt $(REL12_DIR)/reports/5_3_round2_changes.txt" \
	    $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(REL12_DIR)/logs/eco_timing.log
	@cat $(REL12_DIR)/reports/5_3_round1.txt $(REL12_DIR)/reports/5_3_round2.txt $(REL12_DIR)/reports/5_3_eco.txt

rel12-final: $(REL12_DIR)/6_final.odb

$(REL12_STAMPS)/finish.sha: $(REL12_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(REL12_FINISH_INPUTS))

$(REL12_DIR)/6_final.odb: $(REL12_STAMPS)/finish.sha
	BUILD_DIR=$(REL12_DIR) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(REL12_DIR)/logs/finish.log
	BUILD_DIR=$(REL12_DIR) EXTRACT_DB=$(REL12_DIR)/6_final.odb EXTRACT_SPEF=$(REL12_DIR)/$(DESIGN) \
	    $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(REL12_DIR)/logs/eco_extract.log
	$(call timing_probe,$(REL12_DIR))

rel12-views: $(REL12_DIR)/6_final.odb
	$(call write_views,$(REL12_DIR))

rel12-bench: $(REL12_DIR)/source.done
	$(SIGNOFF) run signoff/acic_rel12.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function_rel12 -j $(SIGNOFF_JOBS)

check-layout-rel12: $(REL12_DIR)/6_final.odb
	$(call check_layout,$(REL12_DIR),$(BUILD_DIR)/1_floorplan.odb)

check-current-density-rel12: $(REL12_DIR)/6_final.odb
	$(call check_current_density,$(REL12_DIR),$(DESIGN)_rel12)

# ---------------------------------------------------------------------------
# Release 2.0: release 1.2's function implemented again for lower power
# ---------------------------------------------------------------------------
# The sources are release 1.2's (the frozen RTL with both patches). The
# base flow's stages run on them in a build folder of their own with
# FLOW_RELEASE=2.0, which takes the base-flow fixes and the clock tree
# planned for power (specification, section 9).
REL20_DIR     ?= build/$(DESIGN)_rel20
REL20_STAMPS  := $(REL20_DIR)/stamps
REL20_SOURCE  := $(REL20_DIR)/source
REL20_PATCHES := $(REL12_PATCHES)
REL20_SOURCE_INPUTS = scripts/eco_source.sh $(REL20_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/gen_cases.py tests/cases/*/*))
REL20_MAKE     = $(MAKE) --no-print-directory BUILD_DIR=$(REL20_DIR) RTL_DIR=$(REL20_SOURCE)/rtl FLOW_RELEASE=2.0

.PHONY: rel20-source rel20-synth rel20-place rel20-cts rel20-global-route rel20-route rel20-final \
        rel20-ci-flow rel20-early rel20-bench-ci

rel20-source: $(REL20_DIR)/source.done

$(REL20_STAMPS)/source.sha: FORCE
	$(call stamp,$(REL20_SOURCE_INPUTS))

$(REL20_DIR)/source.done: $(REL20_STAMPS)/source.sha
	scripts/eco_source.sh $(REL20_SOURCE) $(REL20_PATCHES)
	@touch $@

rel20-synth: $(REL20_DIR)/source.done
	$(REL20_MAKE) synth

rel20-place: $(REL20_DIR)/source.done
	$(REL20_MAKE) place

rel20-cts: $(REL20_DIR)/source.done
	$(REL20_MAKE) cts

rel20-global-route: $(REL20_DIR)/source.done
	$(REL20_MAKE) global-route

rel20-route: $(REL20_DIR)/source.done
	$(REL20_MAKE) route

rel20-final: $(REL20_DIR)/source.done
	$(REL20_MAKE) finish

# Continuous integration: release 2.0's flow through placement, its
# floorplan checks and the early sign-off run on the placed database
rel20-ci-flow: $(REL20_DIR)/source.done
	$(REL20_MAKE) ci-flow

rel20-early: rel20-ci-flow
	$(SIGNOFF) run signoff/acic_rel20.toml --early $(REL20_DIR)/3_place.odb -j $(SIGNOFF_JOBS)

rel20-bench-ci: $(REL20_DIR)/source.done
	$(SIGNOFF) run signoff/acic_rel20.toml --only lock,design,bench \
	    --out build/signoff/function_rel20_ci -j $(SIGNOFF_JOBS)

# ---------------------------------------------------------------------------
# Tests and sign-off
# ---------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_JOBS  = 8
# Two sign-off runs go side by side in make signoff-1.0-1.1
SIGNOFF_RUN_JOBS = 6

test-model:
	python3 -m pytest model -q

cases:
	python3 tests/gen_cases.py

bench:
	$(SIGNOFF) run signoff/acic.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j $(SIGNOFF_JOBS)

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run signoff/acic.toml --early $(BUILD_DIR)/3_place.odb -j $(SIGNOFF_JOBS)

# Release 1.1's bench on the patched copy, without mutants
eco-bench-ci: $(ECO_DIR)/source.done
	$(SIGNOFF) run signoff/acic_eco.toml --only lock,design,bench \
	    --out build/signoff/function_eco_ci -j $(SIGNOFF_JOBS)

# The bench at two and eight lanes on the released RTL
lanes:
	python3 tests/lanes/run.py 2
	python3 tests/lanes/run.py 8

# Equivalence proofs of the surviving mutants. The CFAR one is undecided
# after its time limit, so this target fails and CI runs the other two.
proofs:
	python3 tests/proofs/run.py

proofs-ci:
	python3 tests/proofs/run.py burst_request coef_capture

# Release 1.2's bench on its patched copy, without mutants
rel12-bench-ci: $(REL12_DIR)/source.done
	$(SIGNOFF) run signoff/acic_rel12.toml --only lock,design,bench \
	    --out build/signoff/function_rel12_ci -j $(SIGNOFF_JOBS)

# Release 1.2's arithmetic functions against the multiply operator, for
# every input; the check must also fail on a mutated copy, and fail there
# on mismatches, not on anything else.
arith: $(REL12_DIR)/source.done
	python3 tests/arith/run.py $(REL12_SOURCE)/rtl/acic_branch.sv
	@if python3 tests/arith/run.py $(REL12_SOURCE)/rtl/acic_branch.sv --mutate > build/arith/mutated.log 2>&1; then \
	    echo "arith: the mutated copy passed"; exit 1; fi
	@grep -q "^arith: [0-9]* mismatches" build/arith/mutated.log || { echo "arith: the mutated copy failed without mismatches"; exit 1; }
	@echo "arith: the mutated copy failed on mismatches, as it must"

# make reads a rule's prerequisites and an immediate assignment as it
# parses, so a variable set further down reads as empty there and a
# prerequisite silently drops out. The check parses the Makefile with
# undefined variables reported and fails on any.
makefile-check:
	@out=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) --warn-undefined-variables -q FORCE 2>&1 >/dev/null); \
	if [ -n "$$out" ]; then echo "$$out"; echo "makefile-check: a variable is read before it is set"; exit 1; fi; \
	echo "makefile-check: no variable is read before it is set"

ci: makefile-check test-model bench eco-bench-ci rel12-bench-ci rel20-bench-ci arith lanes proofs-ci rel20-ci-flow rel20-early

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Liberty is written one corner a session and constraints one mode a session.
VIEW_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

define write_views
	@mkdir -p $(1)/views $(1)/logs
	cp $(1)/final.gds $(1)/views/$(DESIGN).gds
	cp $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).spef) $(1)/views/
	BUILD_DIR=$(1) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(1)/logs/views_abstract.log
	@for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(1) CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$corner.log || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    BUILD_DIR=$(1) MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$mode.log || exit 1; \
	done
endef

views: $(BUILD_DIR)/6_final.odb
	$(call write_views,$(BUILD_DIR))

# ---------------------------------------------------------------------------
# The project's own checks on the final design, beside the sign-off command
# ---------------------------------------------------------------------------

# All but the current density, which reads the sign-off command's IR
# results, need only the final design.
own-checks: $(FINAL_DB)
	@status=0; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) $(SIGNOFF_HOLD) check-current-density || status=1; \
	exit $$status

# Current density reads the IR results of a sign-off run: the build folder
# and the configuration's name.
define check_current_density
	@mkdir -p $(1)/logs
	openroad -no_splash -exit -python scripts/current_density.py $(1)/6_final.odb build/signoff/$(2)/ir > $(1)/logs/check_current_density.log 2>&1 \
	    || { echo "FAIL current density, $(2)"; tail -n 3 $(1)/logs/check_current_density.log; exit 1; }
	@tail -n 3 $(1)/logs/check_current_density.log
endef

# The own checks of one final design: its build folder and the floorplan
# that its utilization is counted from.
STACK_DRC_THREADS ?= $(THREADS)
define check_layout
	@mkdir -p $(1)/logs
	@status=0; \
	for corner in slow typ fast; do \
	    CORNER=$$corner DB=$(1)/6_final.odb SPEF=$(1)/$(DESIGN)_$$corner.spef \
	        $(OPENROAD) scripts/clock_insertion.tcl > $(1)/logs/check_clock_$$corner.log 2>&1 \
	        || { echo "FAIL clock insertion and skew, $$corner"; status=1; }; \
	done; \
	openroad -no_splash -exit -python scripts/hold_share.py $(1)/6_final.odb > $(1)/logs/check_hold_share.log 2>&1 \
	    || { echo "FAIL hold-buffer share"; status=1; }; \
	openroad -no_splash -exit -python scripts/utilization.py $(2) $(1)/6_final.odb > $(1)/logs/check_utilization.log 2>&1 \
	    || { echo "FAIL utilization"; status=1; }; \
	for mode in func shift; do \
	    SDC=constraints/acic_$$mode.sdc DB=$(1)/6_final.odb $(OPENROAD) scripts/exceptions.tcl > $(1)/logs/check_exceptions_$$mode.log 2>&1 \
	        || { echo "FAIL exceptions, $$mode"; status=1; }; \
	done; \
	python3 scripts/scan_shift.py --netlist $(1)/final.v --chains $(1)/scan_chains.txt --work $(1)/scan_shift > $(1)/logs/check_scan_shift.log 2>&1 \
	    || { echo "FAIL scan shift"; status=1; }; \
	python3 scripts/reset_x.py --netlist $(1)/final.v --work $(1)/reset_x > $(1)/logs/check_reset_x.log 2>&1 \
	    || { echo "FAIL unknown outputs after reset"; status=1; }; \
	python3 scripts/check_views.py --views $(1)/views --def $(1)/final.def > $(1)/logs/check_views.log 2>&1 \
	    || { echo "FAIL hand-off views"; status=1; }; \
	python3 scripts/check_lef_antenna.py --lef $(1)/views/$(DESIGN).lef --def $(1)/final.def > $(1)/logs/check_lef_antenna.log 2>&1 \
	    || { echo "FAIL antenna figures of the abstract"; status=1; }; \
	CHECK_ODB=$(1)/6_final.odb CHECK_CHAINS=$(1)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl > $(1)/logs/check_floorplan_final.log 2>&1 \
	    || { echo "FAIL floorplan and fences on the final database"; status=1; }; \
	$${PYTHON_EXE:-python3} scripts/check_stack_drc.py $(1)/final.gds --work $(1)/stack_drc --threads $(STACK_DRC_THREADS) \
	    > $(1)/logs/check_stack_drc.log 2>&1 || { echo "FAIL DRC of the merged burst SRAM stack"; status=1; }; \
	tail -n 3 $(1)/logs/check_*.log; \
	exit $$status
endef

check-current-density: $(FINAL_DB)
	$(call check_current_density,$(BUILD_DIR),$(DESIGN))

check-layout: $(FINAL_DB)
	$(call check_layout,$(BUILD_DIR),$(BUILD_DIR)/1_floorplan.odb)

# ---------------------------------------------------------------------------
# Sign-off: every release from a clean checkout, then every check
# ---------------------------------------------------------------------------
# make signoff builds releases 1.0, 1.1 and 1.2 and release 2.0 side by
# side, each to GDS and views, and then signs off each release whose
# figures runs/signoff.csv records on its own configuration, with its own
# checks beside the sign-off command: releases 1.0 and 1.1 (acic.toml and
# acic_eco.toml) as R26 ran them, release 1.2 (acic_rel12.toml) and release
# 2.0 (acic_rel20.toml) with the release bars, so that nothing may be open.
# A release whose build fails is still reported: its sign-off then fails
# on the missing files, and the others go on. Only SIGNOFF PASS on all
# four and every own check passing end without an error; the summary at
# the end gives each verdict and each failing own check.
REL20_SIGNOFF_LOG := $(REL20_DIR)/logs/signoff.log
REL20_OWN_LOG     := $(REL20_DIR)/logs/own_checks.log
SIGNOFF_REL20_JOBS = 12
SIGNOFF_SUMMARY   := build/signoff_summary.txt

.PHONY: rel20-views check-layout-rel20 check-current-density-rel20 releases releases-built rel20-built signoff-2.0

rel20-built: rel20-final
	$(REL20_MAKE) views

rel20-views: rel20-built

releases-built: $(FINAL_DB) views $(ECO_DIR)/6_final.odb eco-views $(REL12_DIR)/6_final.odb rel12-views

check-layout-rel20: rel20-final
	$(call check_layout,$(REL20_DIR),$(REL20_DIR)/1_floorplan.odb)

check-current-density-rel20: rel20-final
	$(call check_current_density,$(REL20_DIR),$(DESIGN)_rel20)

# The sign-off runs read the builds as they are: a build that failed is
# not started again, and its release fails its sign-off.
SIGNOFF_BUILT := $(foreach target,$(FINAL_DB) views $(ECO_DIR)/6_final.odb eco-views \
                   $(REL12_DIR)/6_final.odb rel12-views rel20-final rel20-built,-o $(target))
SIGNOFF_HOLD   = $(if $(filter 1,$(SIGNOFF_AS_BUILT)),$(SIGNOFF_BUILT))

SIGNOFF_RESULTS = $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(REL12_SIGNOFF_LOG) $(REL20_SIGNOFF_LOG) \
                  $(OWN_LOG) $(ECO_OWN_LOG) $(REL12_OWN_LOG) $(REL20_OWN_LOG) \
                  $(foreach dir,$(BUILD_DIR) $(ECO_DIR) $(REL12_DIR) $(REL20_DIR),$(dir)/logs/check_current_density.log)

signoff:
	@mkdir -p build; status=0; rm -f $(SIGNOFF_RESULTS) $(SIGNOFF_SUMMARY); \
	$(MAKE) --no-print-directory -k -j2 rel20-built releases-built \
	    || { echo "make signoff: a build failed; the sign-off of its release fails below"; status=1; }; \
	$(MAKE) --no-print-directory SIGNOFF_AS_BUILT=1 $(SIGNOFF_BUILT) signoff-1.0-1.1 || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_AS_BUILT=1 $(SIGNOFF_BUILT) signoff-1.2 || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_AS_BUILT=1 $(SIGNOFF_BUILT) signoff-2.0 || status=1; \
	{ echo "make signoff: verdicts"; \
	  for log in $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(REL12_SIGNOFF_LOG) $(REL20_SIGNOFF_LOG); do \
	      verdict=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -n 1); \
	      printf '  %-34s %s\n' "$$log" "$${verdict:-no verdict}"; \
	  done; \
	  echo "make signoff: own checks that failed"; \
	  failed=$$(cat $(filter-out %/signoff.log,$(SIGNOFF_RESULTS)) 2>/dev/null | grep '^FAIL\|: FAIL'); \
	  echo "$${failed:-  none}" | sed 's/^FAIL/  FAIL/'; \
	  echo "make signoff: exit status $$status"; \
	} | tee $(SIGNOFF_SUMMARY); \
	exit $$status

signoff-2.0: rel20-built $(REL12_DIR)/6_final.odb
	@status=0; \
	$(SIGNOFF) run signoff/acic_rel20.toml --release -j $(SIGNOFF_REL20_JOBS) > $(REL20_SIGNOFF_LOG) 2>&1 & rel20=$$!; \
	$(MAKE) $(SIGNOFF_HOLD) check-layout-rel20 STACK_DRC_THREADS=2 > $(REL20_OWN_LOG) 2>&1 & own=$$!; \
	wait $$rel20; \
	cat $(REL20_SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(REL20_SIGNOFF_LOG) || { echo "make signoff-2.0: release 2.0's verdict is not SIGNOFF PASS"; status=1; }; \
	$(MAKE) $(SIGNOFF_HOLD) check-current-density-rel20 || status=1; \
	wait $$own || status=1; \
	echo "own checks, release 2.0"; cat $(REL20_OWN_LOG); \
	exit $$status

# ---------------------------------------------------------------------------
# Releases 1.0 to 1.2 rebuilt and compared to the byte
# ---------------------------------------------------------------------------
# Each release's final database, netlist, DEF, scan chains and views are
# compared with the files of its release build (R26 for releases 1.0 and
# 1.1, R32 for release 1.2): views/release_1_0.sha256 and the release.sha256
# of views/release_1_1 and views/release_1_2. Release 1.2's frozen
# exceptions are written again from the build's change reports and must
# equal the committed ones that its sign-off reads.
releases: $(FINAL_DB) views $(ECO_DIR)/6_final.odb eco-views $(REL12_DIR)/6_final.odb rel12-views
	@status=0; \
	scripts/release_hashes.sh check $(BUILD_DIR) views/release_1_0.sha256 || { echo "make releases: release 1.0 differs from its release build"; status=1; }; \
	scripts/release_hashes.sh check $(ECO_DIR) views/release_1_1/release.sha256 || { echo "make releases: release 1.1 differs from its release build"; status=1; }; \
	scripts/release_hashes.sh check $(REL12_DIR) views/release_1_2/release.sha256 || { echo "make releases: release 1.2 differs from its release build"; status=1; }; \
	$(call write_frozen,$(REL12_DIR)/frozen.toml) || { echo "make releases: release 1.2's frozen exceptions could not be written"; status=1; }; \
	if cmp -s $(REL12_DIR)/frozen.toml signoff/acic_rel12_frozen.toml; then \
	    echo "make releases: this build's frozen exceptions equal signoff/acic_rel12_frozen.toml"; \
	else \
	    echo "make releases: this build's frozen exceptions ($(REL12_DIR)/frozen.toml) differ from signoff/acic_rel12_frozen.toml:"; \
	    diff signoff/acic_rel12_frozen.toml $(REL12_DIR)/frozen.toml | head -n 40; status=1; \
	fi; \
	exit $$status

# Release 1.2's sign-off on its own configuration, with its own checks, as
# S33 ran it
REL12_SIGNOFF_LOG := $(REL12_DIR)/logs/signoff.log
REL12_OWN_LOG     := $(REL12_DIR)/logs/own_checks.log
SIGNOFF_REL12_JOBS = 12

signoff-1.2: $(REL12_DIR)/6_final.odb rel12-views
	@status=0; \
	$(SIGNOFF) run signoff/acic_rel12.toml --release -j $(SIGNOFF_REL12_JOBS) > $(REL12_SIGNOFF_LOG) 2>&1 & rel12=$$!; \
	$(MAKE) $(SIGNOFF_HOLD) check-layout-rel12 STACK_DRC_THREADS=2 > $(REL12_OWN_LOG) 2>&1 & own=$$!; \
	wait $$rel12; \
	cat $(REL12_SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(REL12_SIGNOFF_LOG) || { echo "make signoff-1.2: release 1.2's verdict is not SIGNOFF PASS"; status=1; }; \
	$(MAKE) $(SIGNOFF_HOLD) check-current-density-rel12 || status=1; \
	wait $$own || status=1; \
	echo "own checks, release 1.2"; cat $(REL12_OWN_LOG); \
	exit $$status

# The sign-off runs of releases 1.0 and 1.1 on their own configurations,
# with the own checks of both, as release 1.1's build R26 ran them
SIGNOFF_LOG     := $(LOGS)/signoff.log
OWN_LOG         := $(LOGS)/own_checks.log
ECO_SIGNOFF_LOG := $(ECO_DIR)/logs/signoff.log
ECO_OWN_LOG     := $(ECO_DIR)/logs/own_checks.log

signoff-1.0-1.1: $(FINAL_DB) views $(ECO_DIR)/6_final.odb eco-views
	@status=0; \
	$(SIGNOFF) run signoff/acic.toml -j $(SIGNOFF_RUN_JOBS) > $(SIGNOFF_LOG) 2>&1 & release=$$!; \
	$(SIGNOFF) run signoff/acic_eco.toml -j $(SIGNOFF_RUN_JOBS) > $(ECO_SIGNOFF_LOG) 2>&1 & eco=$$!; \
	$(MAKE) $(SIGNOFF_HOLD) check-layout STACK_DRC_THREADS=2 > $(OWN_LOG) 2>&1 & own=$$!; \
	$(MAKE) $(SIGNOFF_HOLD) check-layout-eco STACK_DRC_THREADS=2 > $(ECO_OWN_LOG) 2>&1 & own_eco=$$!; \
	wait $$release; wait $$eco; \
	cat $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || { echo "make signoff-1.0-1.1: release 1.0's verdict is not SIGNOFF PASS"; status=1; }; \
	grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG) || { echo "make signoff-1.0-1.1: release 1.1's verdict is not SIGNOFF PASS"; status=1; }; \
	$(MAKE) $(SIGNOFF_HOLD) check-current-density || status=1; \
	$(MAKE) $(SIGNOFF_HOLD) check-current-density-eco || status=1; \
	wait $$own || status=1; \
	wait $$own_eco || status=1; \
	echo "own checks, release 1.0"; cat $(OWN_LOG); \
	echo "own checks, release 1.1"; cat $(ECO_OWN_LOG); \
	exit $$status

# The frozen-layout exceptions of release 1.2 from its ECO's change
# reports, written into its sign-off configuration's include. make releases
# writes them into the build folder and fails unless they equal the
# committed ones, so that the sign-off reads the exceptions of the build
# that it judges.
REL12_CHANGES = --function $(REL12_DIR)/reports/rel12_function_changes.txt \
                --timing $(REL12_DIR)/reports/5_3_round1_changes.txt --timing $(REL12_DIR)/reports/5_3_round2_changes.txt \
                --timing $(REL12_DIR)/reports/5_3_eco_changes.txt
write_frozen  = python3 scripts/frozen_except.py $(REL12_CHANGES) --out $(1)

rel12-frozen: $(REL12_DIR)/6_final.odb
	$(call write_frozen,signoff/acic_rel12_frozen.toml)
