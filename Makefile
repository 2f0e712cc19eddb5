# Crimson-SAFT implementation flow

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
WORK ?= build/flow
VARIANT ?= base
NUM_CORES ?= 8

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
PERIOD_PS := $(shell python3 -c 'import json; print(round(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"] * 1000))')
ifeq ($(RTL),)
  $(error no RTL files read from $(DESIGN_JSON))
endif

RESULTS := $(WORK)/results/ihp-sg13g2/saft/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)
# Views and check folders of a variant other than base carry its name
SUFFIX := $(if $(filter-out base,$(VARIANT)),-$(VARIANT))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
	SAFT_RTL="$(RTL)" SAFT_PERIOD_PS=$(PERIOD_PS)

# Inputs of each stage
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL) flow/config.mk constraints/func.sdc constraints/saft.sdc
FLOORPLAN_INPUTS := flow/setup.tcl flow/tracks.tcl flow/route.tcl flow/scan.tcl flow/floorplan.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS := flow/pins.tcl flow/pins.place flow/global_place.tcl flow/stitch.tcl flow/ties.tcl flow/place.tcl flow/antenna.tcl flow/spares.tcl flow/spares.plan
CTS_INPUTS := flow/trunk.tcl flow/clock.tcl flow/clock_slew.tcl flow/balance.tcl
ROUTE_INPUTS := flow/global_route.tcl flow/eco.tcl flow/extract.tcl

.PHONY: all synth floorplan place cts route final check timing clean ci views signoff FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs, the stage before and the settings changes,
# so that a new date alone reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(RTL) $(PERIOD_PS) $(NUM_CORES)'; cat $(2) /dev/null; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$<)
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(PLACE_INPUTS),$<)
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,$(CTS_INPUTS),$<)
$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stamp,$(ROUTE_INPUTS),$<)
$(STAMPS)/final: $(STAMPS)/route FORCE
	$(call stamp,,$<)

# Stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route | $(RESULTS)/4_cts.odb
	$(ORFS) do-route

final: $(RESULTS)/6_final.odb
ifneq ($(VARIANT),eco)
$(RESULTS)/6_final.odb: $(STAMPS)/final | $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
else
# Metal-only ECO on the base's final database (flow/spare_eco.tcl with the changes of eco/), then the
# flow's report and GDS steps. The ECO variant synthesizes its own RTL only for the equivalence check.
BASE_RESULTS := $(WORK)/results/ihp-sg13g2/saft/base
ECO_CHANGES := $(sort $(wildcard eco/*.tcl))
$(STAMPS)/eco: $(STAMPS)/synth $(WORK)/stamps/base/final FORCE
	$(call stamp,flow/spare_eco.tcl flow/spares.plan $(ECO_CHANGES),$(STAMPS)/synth $(WORK)/stamps/base/final)
$(RESULTS)/6_final.odb: $(STAMPS)/eco | $(RESULTS)/1_synth.odb
	test -n "$(ECO_CHANGES)" || { echo "eco: no change script in eco/"; exit 1; }
	test -f $(BASE_RESULTS)/6_final.odb || { echo "eco: build the base first (make final)"; exit 1; }
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/6_0_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_0_base.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_eco SAFT_ECO_CHANGES="$(ECO_CHANGES)"
	$(ORFS) do-6_final.sdc do-6_report do-gds
endif

# Floorplan and scan targets on the placed design
# The pin check compares an abstract LEF of the placed database with release 1.0's pin table in
# doc/integration.rst: outline, and every pin's place, layer and size.
PIN_CHECK := $(WORK)/check_pins$(SUFFIX)
check: $(RESULTS)/3_place.odb
	SAFT_ODB=$(RESULTS)/3_place.odb SAFT_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
	mkdir -p $(PIN_CHECK)
	SAFT_ODB=$(RESULTS)/3_place.odb SAFT_LEF=$(PIN_CHECK)/place.lef openroad -no_init -exit scripts/write_lef.tcl
	python3 scripts/check_pins.py $(PIN_CHECK)/place.lef doc/integration.rst
	SAFT_ODB=$(RESULTS)/3_place.odb SAFT_SPARE_PLAN=flow/spares.plan openroad -no_init -exit scripts/check_spares.tcl

# Spares of a routed database against the plan, free and used by kind. check-spares-bad removes one
# cluster from a copy of the placed database, which the check must refuse.
SPARE_STAGE ?= 6_final
.PHONY: check-spares check-spares-bad
check-spares:
	SAFT_ODB=$(RESULTS)/$(SPARE_STAGE).odb SAFT_SPARE_PLAN=flow/spares.plan SAFT_SPARE_TREE=1 \
		openroad -no_init -exit scripts/check_spares.tcl
check-spares-bad:
	mkdir -p $(PIN_CHECK)
	SAFT_ODB=$(RESULTS)/3_place.odb SAFT_ODB_OUT=$(PIN_CHECK)/spares_bad.odb SAFT_CLUSTER=loop2 \
		openroad -no_init -exit scripts/spares_drop.tcl
	! SAFT_ODB=$(PIN_CHECK)/spares_bad.odb SAFT_SPARE_PLAN=flow/spares.plan \
		openroad -no_init -exit scripts/check_spares.tcl > $(PIN_CHECK)/spares_bad.log 2>&1 || \
		{ cat $(PIN_CHECK)/spares_bad.log; echo "check-spares-bad: the check passed a build without cluster loop2"; exit 1; }
	grep 'FAIL  spare clusters' $(PIN_CHECK)/spares_bad.log

# The same check on the hand-off LEF, and on edited copies of a LEF that it must refuse
.PHONY: check-pins check-pins-bad
check-pins:
	python3 scripts/check_pins.py $(VIEWS)/saft.lef doc/integration.rst
check-pins-bad:
	scripts/check_pins_bad.sh $(PIN_CHECK)/place.lef $(PIN_CHECK)/bad

clean:
	rm -rf $(WORK)/results/ihp-sg13g2/saft/$(VARIANT) $(WORK)/logs/ihp-sg13g2/saft/$(VARIANT) \
		$(WORK)/reports/ihp-sg13g2/saft/$(VARIANT) $(WORK)/objects/ihp-sg13g2/saft/$(VARIANT) $(STAMPS)

# Nets whose wiring the ECO changed, against the base's final DEF
.PHONY: eco-nets
eco-nets:
	python3 scripts/eco_nets.py $(WORK)/results/ihp-sg13g2/saft/base/6_final.def \
		$(WORK)/results/ihp-sg13g2/saft/eco/6_final.def --touched $(WORK)/logs/ihp-sg13g2/saft/eco/6_0_eco.log

# Functional slack of a stage
STAGE ?= 3_place
timing: $(RESULTS)/$(STAGE).odb
	$(ORFS) run RUN_SCRIPT=scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) SAFT_STAGE=$(STAGE) SAFT_LOOP='*u_loop/sum?\[* *u_loop/bank_write_data*'

# Continuous integration: testbench, coverage and mutants, the flow through placement, the early
# constraint checks on the placed database and the floorplan and scan targets
CI_JOBS ?= 8
ci:
	signoff run signoff/saft.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(CI_JOBS)
	$(MAKE) bench-runs
	$(MAKE) bench-runs-bad
	$(MAKE) latency
	$(MAKE) gate-probe
	$(MAKE) gate-probe-bad
	$(MAKE) place
	signoff run signoff/saft.toml --early $(RESULTS)/3_place.odb -j $(CI_JOBS)
	$(MAKE) check
	$(MAKE) check-pins-bad
	$(MAKE) check-spares-bad
	$(MAKE) eco-unit
	$(MAKE) eco-unit-bad

# Power breakdown of the final database, from the power and activity of a whole sign-off run: the clock
# tree by part, the macros by clock, read and write against their bank use in the workload run, and flops
# and logic by unit (run records). BREAKDOWN_RUN names the run in the tables.
SIGNOFF_OUT ?= build/signoff/saft-$(VARIANT)

# Hold cells by step, class, corner and mode on the sign-off's parasitics, and the flow's hold slack
# at each repair step against the sign-off's
HOLD_BUFFERS := $(WORK)/hold_buffers$(SUFFIX)
HOLD_RUN = nice openroad -no_init -threads 2 -exit scripts/hold_buffers.tcl
.PHONY: hold-buffers
hold-buffers: $(RESULTS)/6_final.odb
	mkdir -p $(HOLD_BUFFERS)
	for corner in slow fast; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  common="FLOW_HOME=$(FLOW_HOME) SAFT_RESULTS=$(RESULTS) SAFT_OUT=$(HOLD_BUFFERS) SAFT_CORNER=$$corner"; \
	  env $$common SAFT_SPEF=$$spef $(HOLD_RUN) > $(HOLD_BUFFERS)/6_final_$$corner.log && \
	  env $$common SAFT_STAGE=4_1_cts SAFT_VIEWS=flow $(HOLD_RUN) > $(HOLD_BUFFERS)/4_1_cts_$$corner.log && \
	  env $$common SAFT_STAGE=5_1_grt SAFT_VIEWS=flow $(HOLD_RUN) > $(HOLD_BUFFERS)/5_1_grt_$$corner.log && \
	  env $$common SAFT_STAGE=5_2_route_pre_eco SAFT_VIEWS=flow SAFT_CHAINS=0 \
	    SAFT_SPEF=$(RESULTS)/5_2_route_pre_eco.spef $(HOLD_RUN) > $(HOLD_BUFFERS)/pre_eco_$$corner.log && \
	  env $$common SAFT_LABEL=6_final_flow SAFT_VIEWS="flow func" SAFT_CHAINS=0 \
	    SAFT_SPEF=$(RESULTS)/6_final.spef $(HOLD_RUN) > $(HOLD_BUFFERS)/6_final_flow_$$corner.log || exit 1; \
	done
	python3 scripts/hold_buffers.py --runs $(HOLD_BUFFERS) --signoff $(SIGNOFF_OUT) \
		--margins 0.15,0.12,0.10,0.08,0.05 > $(HOLD_BUFFERS)/summary.md
	cat $(HOLD_BUFFERS)/summary.md
BREAKDOWN_RUN ?= 13
POWER := $(WORK)/power$(SUFFIX)
.PHONY: power-breakdown
power-breakdown: $(RESULTS)/6_final.odb
	mkdir -p $(POWER)
	DESIGN_JSON=$(DESIGN_JSON) BANK_BUILD=$(POWER)/banks scripts/bank_use.sh workload
	SAFT_ODB=$(RESULTS)/6_final.odb SAFT_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
		SAFT_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl SAFT_SDC=constraints/func.sdc \
		SAFT_OUT=$(POWER)/split.tsv openroad -no_init -exit scripts/power_split.tcl
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv --split $(POWER)/split.tsv \
		--banks $(POWER)/banks/run.workload.log --run $(BREAKDOWN_RUN) \
		--figure $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_OUT)/report.json) \
		> $(POWER)/breakdown.rst
	cat $(POWER)/breakdown.rst

# ECO RTL
# rtl/ holds the RTL of the base layers. An ECO's RTL is a copy with the patches of eco/ applied in
# name order, and its design file lists the copy in place of rtl/.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-rtl
eco-rtl: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: design.json $(RTL) $(ECO_PATCHES)
	test -n "$(ECO_PATCHES)" || { echo "eco-rtl: no patch in eco/"; exit 1; }
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = ["$(ECO_DIR)/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

# Four-state reset check of the RTL
.PHONY: xcheck scan-check drc-extra
xcheck:
	scripts/xcheck.sh

# Scan shift through every chain of a netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
scan-check:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# Clock gates in every bench run: open, working and changing cycles of each gate, and a closed gate that
# would have changed a register or held a valid. gate-probe-bad must see it fail on copies with a narrowed enable.
.PHONY: gate-probe gate-probe-bad
gate-probe:
	scripts/gate_probe.sh
gate-probe-bad:
	scripts/gate_probe_bad.sh

# The runs that start from random values (resets_core, resets_ring), each with the seeds 1 to RESET_SEEDS on the
# RTL; reset-seeds-patched runs them on a copy of rtl/ with the register block's gate enables patched
# (tests/reset_seeds). Neither is part of make ci or make signoff: reset-seeds fails on the RTL of release 1.3.
.PHONY: reset-seeds reset-seeds-patched
RESET_SEEDS ?= 40
reset-seeds:
	RESET_SEEDS=$(RESET_SEEDS) RESET_JOBS=$(CI_JOBS) scripts/reset_seeds.sh
reset-seeds-patched:
	RESET_SEEDS=$(RESET_SEEDS) RESET_JOBS=$(CI_JOBS) RESET_BUILD=build/reset_seeds_patched \
	  RESET_PATCH=tests/reset_seeds/registers_reset_enable.patch scripts/reset_seeds.sh

# The testbench runs beyond the twelve of design.json (the [[extra_bench]] runs of the sign-off configuration,
# which its bench check does not run), on the RTL; bench-runs-bad runs each on a copy of rtl/ with the fault that
# it was written for (tests/bench_runs), where it must fail.
.PHONY: bench-runs bench-runs-bad
bench-runs:
	BENCH_JOBS=$(CI_JOBS) scripts/bench_runs.sh
bench-runs-bad:
	BENCH_JOBS=$(CI_JOBS) BENCH_EXPECT=fail BENCH_RUNS=flush_apply BENCH_BUILD=build/bench_runs_bad/flush_apply \
	  BENCH_PATCH=tests/bench_runs/order_flush_apply.patch scripts/bench_runs.sh
	BENCH_JOBS=$(CI_JOBS) BENCH_EXPECT=fail BENCH_RUNS=ring_answer BENCH_BUILD=build/bench_runs_bad/ring_answer \
	  BENCH_PATCH=tests/bench_runs/ring_answer_cut.patch scripts/bench_runs.sh

# Pixel latency in every bench run, and the late-write copies on which the check must fail
.PHONY: latency latency-mutant
latency:
	scripts/pixel_latency.sh
latency-mutant:
	scripts/latency_mutant.sh

# Hand-off views
# Each Liberty view is written in a session with its corner alone, since with both loaded the fast
# view takes the slow corner's clock-to-output times.
VIEWS := $(WORK)/views$(SUFFIX)
views: $(RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/saft_slow.lib $(RESULTS)/saft_fast.lib $(VIEWS)/
	$(ORFS) run RUN_SCRIPT=scripts/lef_antenna.tcl RUN_LOG_NAME_STEM=views_antenna \
		SAFT_LEF_IN=$(abspath $(RESULTS))/saft.lef SAFT_LEF_OUT=$(abspath $(VIEWS))/saft.lef \
		SAFT_ANTENNA_CSV=$(abspath $(VIEWS))/saft_antenna.csv
	cp $(RESULTS)/6_final.gds $(VIEWS)/saft.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/saft.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/saft.spef
	$(ORFS) run RUN_SCRIPT=scripts/write_sdc.tcl RUN_LOG_NAME_STEM=views_func SAFT_MODE=func SAFT_VIEWS=$(abspath $(VIEWS))
	$(ORFS) run RUN_SCRIPT=scripts/write_sdc.tcl RUN_LOG_NAME_STEM=views_shift SAFT_MODE=shift SAFT_VIEWS=$(abspath $(VIEWS))
	ls -l $(VIEWS)

# Hand-off views held to the final database and the functional port budgets
CHECK_VIEWS := $(WORK)/check_views$(SUFFIX)
.PHONY: check-views check-views-bad pin-table
check-views:
	mkdir -p $(CHECK_VIEWS)
	$(ORFS) run RUN_SCRIPT=scripts/view_reference.tcl RUN_LOG_NAME_STEM=view_reference_slow CORNERS=slow SAFT_CHECK=$(abspath $(CHECK_VIEWS))
	$(ORFS) run RUN_SCRIPT=scripts/view_reference.tcl RUN_LOG_NAME_STEM=view_reference_fast CORNERS=fast SAFT_CHECK=$(abspath $(CHECK_VIEWS))
	python3 scripts/check_views.py $(CHECK_VIEWS) $(VIEWS)/saft.lef $(VIEWS)/saft_slow.lib $(VIEWS)/saft_fast.lib

# The view check and the pin table on edited copies of the views, each of which they must refuse
check-views-bad:
	scripts/check_views_bad.sh $(CHECK_VIEWS) $(VIEWS) $(CHECK_VIEWS)/bad

# Pin table of doc/integration.rst: places, layers and sizes from release 1.0's LEF (PIN_BASE_LEF, of
# run 09), which the pin check holds later releases to, and antenna figures from the built LEF
PIN_BASE_LEF ?=
PIN_TABLE_RUN ?= 10
# With PIN_BASE_LEF (release 1.0's LEF) the places come from it and the antenna figures from the built LEF;
# without it both come from the built LEF, whose pins make check-pins holds to release 1.0's table.
pin-table:
	test -n "$(PIN_TABLE_RUN)" || { echo "pin-table: give PIN_TABLE_RUN, the run of the built LEF"; exit 1; }
	if [ -n "$(PIN_BASE_LEF)" ]; then \
	  python3 scripts/pin_table.py $(PIN_BASE_LEF) doc/integration.rst --run 09 \
	    --antenna-lef $(VIEWS)/saft.lef --antenna-run $(PIN_TABLE_RUN); \
	else \
	  python3 scripts/pin_table.py $(VIEWS)/saft.lef doc/integration.rst --run $(PIN_TABLE_RUN); \
	fi

# Everything from a clean checkout to GDS, the hand-off views, the project's own checks and the
# whole sign-off run: the base layers and, while eco/ holds a change, the metal-only ECO on them
.PHONY: signoff signoff-variant eco eco-refuse eco-paths
signoff:
	status=0; \
	$(MAKE) signoff-variant VARIANT=base || status=1; \
	if [ -n "$(wildcard eco/*.patch eco/*.tcl)" ]; then \
		$(MAKE) eco-rtl || exit 1; \
		$(MAKE) signoff-variant VARIANT=eco DESIGN_JSON=$(ECO_DIR)/design.json || status=1; \
	fi; \
	exit $$status

# The ECO's database, views and GDS from the base's final database
eco:
	$(MAKE) final
	$(MAKE) eco-rtl
	$(MAKE) views VARIANT=eco DESIGN_JSON=$(ECO_DIR)/design.json

# The ECO stage must refuse a change for which no spare lies within 20 um of the pin that it drives
ECO_REFUSE := $(WORK)/eco_refuse
eco-refuse:
	rm -rf $(ECO_REFUSE)
	mkdir -p $(ECO_REFUSE)/results/ihp-sg13g2/saft/eco
	cp $(WORK)/results/ihp-sg13g2/saft/base/6_final.odb $(ECO_REFUSE)/results/ihp-sg13g2/saft/eco/6_0_base.odb
	cp $(WORK)/results/ihp-sg13g2/saft/base/6_final.sdc $(ECO_REFUSE)/results/ihp-sg13g2/saft/eco/6_0_base.sdc
	! $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_REFUSE) \
		FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) SAFT_RTL="$(RTL)" SAFT_PERIOD_PS=$(PERIOD_PS) \
		run RUN_SCRIPT=flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_eco SAFT_ECO_CHANGES="$(sort $(wildcard eco/*.tcl))" \
		SAFT_SPARE_DISTANCE=20 > $(ECO_REFUSE)/eco.log 2>&1 || { echo "eco-refuse: the ECO was not refused"; exit 1; }
	grep 'spare_eco: refused' $(ECO_REFUSE)/eco.log
	test ! -f $(ECO_REFUSE)/results/ihp-sg13g2/saft/eco/6_1_fill.odb

# One variant: views, own checks and the sign-off at the release bars
signoff-variant: views
	status=0; \
	if [ "$(VARIANT)" = eco ]; then \
		$(MAKE) xcheck-eco || status=1; \
		$(MAKE) latency-eco || status=1; \
		$(MAKE) eco-refuse || status=1; \
	else \
		$(MAKE) check || status=1; \
		$(MAKE) xcheck || status=1; \
		$(MAKE) bench-runs || status=1; \
		$(MAKE) latency || status=1; \
		$(MAKE) gate-probe || status=1; \
		$(MAKE) eco-unit || status=1; \
	fi; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) timing STAGE=6_final || status=1; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-pins || status=1; \
	$(MAKE) macro-hold CORNER=slow || status=1; \
	$(MAKE) macro-hold CORNER=fast || status=1; \
	signoff run signoff/saft.toml -D variant=$(VARIANT) --release -j $(CI_JOBS) || status=1; \
	exit $$status

# The kit's extra DRC rules on the final GDS. A release of this size leaves them out, and on run 09's GDS
# one deck took 2 h 37 min and the latch-up deck (LU.c, LU.c1) 3 h 26 min, over the 3 h that the default
# patience of 3 allows, so they run on their own from a copy of the configuration with the rules turned
# on and a patience of 10.
DRC_PATIENCE ?= 10
drc-extra: $(RESULTS)/6_final.odb
	mkdir -p build/signoff
	sed -e '1i patience = $(DRC_PATIENCE)' -e 's/^extra_rules = false$$/extra_rules = true/' signoff/saft.toml > build/signoff/saft_extra.toml
	grep -q '^extra_rules = true$$' build/signoff/saft_extra.toml
	signoff run build/signoff/saft_extra.toml -D variant=$(VARIANT) --only drc --out build/signoff/drc-extra$(SUFFIX) -j $(CI_JOBS)

# The latch-up rules LU.c and LU.c1 alone, from the kit's extra deck in KLayout's deep (hierarchical)
# mode: an own check that takes minutes where the sign-off's flat run of their deck takes hours. The
# layout is cut into windows of 400 um, each widened by 30 um, far more than the rules' 6 um reach
# from a contact, so that a tie broken anywhere is whole in at least one window.
# drc-lu-bad runs it on a small layout that breaks both rules, which it must refuse.
PYTHON_EXE ?= python3
.PHONY: drc-lu drc-lu-bad
drc-lu: $(RESULTS)/6_final.odb
	$(PYTHON_EXE) scripts/kit_rules.py $(RESULTS)/6_final.gds $(WORK)/drc_lu --rule LU.c --rule LU.c1 \
	  --window 400 --halo 30 --jobs $(CI_JOBS) --threads 1
drc-lu-bad:
	$(PYTHON_EXE) scripts/kit_rules_bad.py $(WORK)/drc_lu_bad

# Paths through the spares that the ECO uses, by corner, on the sign-off's parasitics
eco-paths: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=scripts/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$(CORNER) SAFT_CORNER=$(CORNER) \
		SAFT_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(if $(filter slow,$(CORNER)),slow_1p08V_125C,fast_1p32V_m40C).spef

# Setup and hold at the enable of each clock gate of the lanes, the drain and the sequencer, by corner
gate-paths: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=scripts/gate_paths.tcl RUN_LOG_NAME_STEM=gate_paths_$(CORNER) SAFT_CORNER=$(CORNER) \
		SAFT_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(if $(filter slow,$(CORNER)),slow_1p08V_125C,fast_1p32V_m40C).spef

# Hold slack at every SRAM input, by corner
CORNER ?= slow
macro-hold: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=scripts/macro_hold.tcl RUN_LOG_NAME_STEM=macro_hold_$(CORNER) SAFT_CORNER=$(CORNER)

# ECO RTL checks
# The project's own checks on the patched copy, each in its own folder.
ECO_CHECKS := build/eco-checks
.PHONY: latency-eco xcheck-eco bank-use-eco eco-unit eco-unit-bad
latency-eco: $(ECO_DIR)/design.json
	DESIGN_JSON=$(ECO_DIR)/design.json LATENCY_BUILD=$(ECO_CHECKS)/latency scripts/pixel_latency.sh
xcheck-eco: $(ECO_DIR)/design.json
	DESIGN_JSON=$(ECO_DIR)/design.json XCHECK_BUILD=$(ECO_CHECKS)/xcheck scripts/xcheck.sh
bank-use-eco: $(ECO_DIR)/design.json
	DESIGN_JSON=$(ECO_DIR)/design.json BANK_BUILD=$(ECO_CHECKS)/bank_use scripts/bank_use.sh workload

# The first-contribution read (release 1.2's change, in the RTL from release 1.3): the pixel loop's unit
# bench on the design's loop, and eco-unit-bad, which must see it fail on a loop that reads for every
# contribution and on one whose read enable drops the drain read
eco-unit:
	DESIGN_JSON=$(DESIGN_JSON) ECO_UNIT_BUILD=$(ECO_CHECKS)/unit scripts/eco_unit.sh
eco-unit-bad:
	DESIGN_JSON=$(DESIGN_JSON) scripts/eco_unit_bad.sh
