# ============================================================================
# Makefile
# Flow stages, checks and sign-off of rmc_top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN    := rmc_top
FLOW_DIR  := flow
THREADS   ?= 4

# speed grade: 120 (rmc_top) or 133 (rmc_top_133, built from the same
# scripts with its own periods and folder)
GRADE ?= 120

ifeq ($(GRADE),133)
NAME           := rmc_top_133
SDC            := $(FLOW_DIR)/sdc/rmc_top_133.sdc
FUNC_SDC       := $(FLOW_DIR)/sdc/func_133.sdc
SHIFT_SDC      := $(FLOW_DIR)/sdc/shift_133.sdc
CORE_PERIOD_NS := 7.5
else ifeq ($(GRADE),120)
NAME           := rmc_top
SDC            := $(FLOW_DIR)/sdc/rmc_top.sdc
FUNC_SDC       := $(FLOW_DIR)/sdc/func.sdc
SHIFT_SDC      := $(FLOW_DIR)/sdc/shift.sdc
CORE_PERIOD_NS := 8.333
else
$(error GRADE is 120 or 133)
endif

BUILD_DIR := build/$(NAME)
CONFIG    := signoff/$(NAME).toml

# RTL sources, in the order that design.json lists them
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# synthesis settings
CLOCK_GATE_MIN ?= 0

OPENROAD = openroad -exit -no_init -threads $(THREADS)
STAGE_ENV = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) FLOW_DIR=$(FLOW_DIR) SDC=$(SDC) THREADS=$(THREADS)

# ============================================================================
# Stage runner
# ============================================================================

# $(call stage,OUTPUT,INPUTS,COMMAND): runs COMMAND unless OUTPUT exists and
# OUTPUT.sha holds the hash of the INPUTS' contents and of COMMAND itself.
# Contents decide, not file dates, so a checkout or an identical rebuild of
# an earlier stage does not rerun the stages after it. The thread count is
# left out of the hash, because the stages give the same database with any.
stage_key = $(subst -threads $(ROUTE_THREADS),,$(subst -threads $(THREADS),,$(filter-out THREADS=%,$(1))))

define stage
	@mkdir -p $(BUILD_DIR)/logs
	@hash=$$( { sha256sum $(2); echo '$(call stage_key,$(3))'; } | sha256sum | cut -d' ' -f1 ); \
	log=$(BUILD_DIR)/logs/$(basename $(notdir $(1))).log; \
	if [[ -f $(1) && "$$(cat $(1).sha 2>/dev/null)" == "$$hash" ]]; then \
	  echo "$(1) is up to date"; \
	else \
	  echo "$(1): running, log in $$log"; \
	  rm -f $(1).sha; \
	  if $(3) > $$log 2>&1 && [[ -f $(1) ]]; then \
	    echo "$$hash" > $(1).sha; \
	  else \
	    tail -n 40 $$log; \
	    echo "$(1): stage failed"; \
	    exit 1; \
	  fi; \
	fi
endef

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan scan pdn place cts route repair fix finish

synth:
	@[[ -n "$(RTL)" ]] || { echo "synth: no RTL files (design.json lists none)"; exit 1; }
	$(call stage,$(BUILD_DIR)/1_synth.v,$(FLOW_DIR)/synth.tcl $(RTL),\
	  $(STAGE_ENV) RTL="$(RTL)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  yosys -c $(FLOW_DIR)/synth.tcl)

floorplan: synth
	$(call stage,$(BUILD_DIR)/2_floorplan.odb,\
	  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/1_synth.v,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/1_synth.v OUTPUT=$(BUILD_DIR)/2_floorplan.odb \
	  $(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

scan: floorplan
	$(call stage,$(BUILD_DIR)/3_scan.odb,\
	  $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/common.tcl $(BUILD_DIR)/2_floorplan.odb,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/2_floorplan.odb OUTPUT=$(BUILD_DIR)/3_scan.odb \
	  $(OPENROAD) $(FLOW_DIR)/scan.tcl)

pdn: scan
	$(call stage,$(BUILD_DIR)/4_pdn.odb,\
	  $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/common.tcl $(BUILD_DIR)/3_scan.odb,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/3_scan.odb OUTPUT=$(BUILD_DIR)/4_pdn.odb \
	  $(OPENROAD) $(FLOW_DIR)/pdn.tcl)

place: pdn
	$(call stage,$(BUILD_DIR)/5_place.odb,\
	  $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/4_pdn.odb,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/4_pdn.odb OUTPUT=$(BUILD_DIR)/5_place.odb \
	  $(OPENROAD) $(FLOW_DIR)/place.tcl)

cts: place
	$(call stage,$(BUILD_DIR)/6_cts.odb,\
	  $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/routing.tcl scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/5_place.odb,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/6_cts.odb \
	  $(OPENROAD) $(FLOW_DIR)/cts.tcl)

# Detailed routing is most of the run, so it has a thread count of its own.
ROUTE_THREADS ?= 8

route: cts
	$(call stage,$(BUILD_DIR)/7_route.odb,\
	  $(FLOW_DIR)/route.tcl $(FLOW_DIR)/routing.tcl scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/6_cts.odb,\
	  $(STAGE_ENV) THREADS=$(ROUTE_THREADS) INPUT=$(BUILD_DIR)/6_cts.odb OUTPUT=$(BUILD_DIR)/7_route.odb \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/route.tcl)

# Repair runs twice, because the first round's new nets are only estimated
# when it repairs them, and the second round sees them extracted.
repair: route
	$(call stage,$(BUILD_DIR)/7_repair.odb,\
	  $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/edit.tcl $(FLOW_DIR)/routing.tcl scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/7_route.odb,\
	  $(STAGE_ENV) THREADS=$(ROUTE_THREADS) INPUT=$(BUILD_DIR)/7_route.odb OUTPUT=$(BUILD_DIR)/7_repair.odb \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/repair.tcl)
	$(call stage,$(BUILD_DIR)/7_repair2.odb,\
	  $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/edit.tcl $(FLOW_DIR)/routing.tcl scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/7_repair.odb,\
	  $(STAGE_ENV) THREADS=$(ROUTE_THREADS) INPUT=$(BUILD_DIR)/7_repair.odb OUTPUT=$(BUILD_DIR)/7_repair2.odb \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/repair.tcl)

# The last hold endpoints and capacitance pins that repair leaves get a
# delay cell or a stronger driver each, and only their nets are routed
# again.
fix: repair
	$(call stage,$(BUILD_DIR)/7_fix.odb,\
	  $(FLOW_DIR)/fix.tcl $(FLOW_DIR)/edit.tcl $(FLOW_DIR)/routing.tcl scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/7_repair2.odb,\
	  $(STAGE_ENV) THREADS=$(ROUTE_THREADS) INPUT=$(BUILD_DIR)/7_repair2.odb OUTPUT=$(BUILD_DIR)/7_fix.odb \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/fix.tcl)

finish: fix
	$(call stage,$(BUILD_DIR)/8_final.odb,\
	  $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream.py scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) $(BUILD_DIR)/7_fix.odb,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/7_fix.odb OUTPUT=$(BUILD_DIR)/8_final.odb \
	  $(OPENROAD) $(FLOW_DIR)/finish.tcl)

# ============================================================================
# Hand-off views
# ============================================================================

# One session a corner, because with both loaded the fast timing model
# takes the slow corner's clock-to-output.
VIEWS_DIR = $(BUILD_DIR)/views

.PHONY: views views-stage eco-views eco-views-stage

views: finish
	$(MAKE) --no-print-directory views-stage

views-stage:
	$(call stage,$(VIEWS_DIR)/$(DESIGN)_slow.lib,\
	  $(FLOW_DIR)/views.tcl $(FUNC_SDC) $(SDC) $(BUILD_DIR)/8_final.odb,\
	  $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) INPUT=$(BUILD_DIR)/8_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call stage,$(VIEWS_DIR)/$(DESIGN)_typ.lib,\
	  $(FLOW_DIR)/views.tcl $(FUNC_SDC) $(SDC) $(BUILD_DIR)/8_final.odb,\
	  $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) INPUT=$(BUILD_DIR)/8_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=typ \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call stage,$(VIEWS_DIR)/$(DESIGN)_fast.lib,\
	  $(FLOW_DIR)/views.tcl $(FUNC_SDC) $(SDC) $(BUILD_DIR)/8_final.odb,\
	  $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) INPUT=$(BUILD_DIR)/8_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=fast \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call stage,$(VIEWS_DIR)/$(DESIGN)_shift.sdc,\
	  $(FLOW_DIR)/views.tcl $(SHIFT_SDC) $(SDC) $(BUILD_DIR)/8_final.odb,\
	  $(STAGE_ENV) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) INPUT=$(BUILD_DIR)/8_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=shift \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl)

# layout and the macro channels' global-route congestion, for the documents
.PHONY: pictures

pictures: finish
	klayout -b -r scripts/layout_picture.py \
	  -rd gds_file=$(BUILD_DIR)/8_final.gds -rd png_file=$(BUILD_DIR)/reports/layout.png
	QT_QPA_PLATFORM=offscreen INPUT=$(BUILD_DIR)/7_route.odb CSV=$(BUILD_DIR)/reports/congestion.csv \
	  openroad -gui -exit -no_init -threads $(THREADS) scripts/congestion_map.tcl
	python3 scripts/heatmap_picture.py $(BUILD_DIR)/reports/congestion_channels.csv \
	  $(BUILD_DIR)/reports/congestion_channels.png

# ============================================================================
# Own checks
# ============================================================================

# Scan shift through every chain, four-state reset, utilization with the
# stop and pick paths, and the clock figures with the clock targets of
# doc/spec.rst (section 2.1), each on the final database. The clock report
# fails on a missed target as the target report does. The cases feed each
# check a bad input that it must reject.
# The -stage targets run a check on the final database of BUILD_DIR without
# building it, so that the ECO revision's checks run the same recipes.
FINAL    = $(BUILD_DIR)/8_final
REPORTS  = $(BUILD_DIR)/reports

.PHONY: place-netlist scan-shift four-state targets clocks checks cases \
        scan-shift-stage four-state-stage eco-checks eco-checks-stage

place-netlist: place
	$(call stage,$(BUILD_DIR)/5_place.v,scripts/write_netlist.tcl $(BUILD_DIR)/5_place.odb,\
	  INPUT=$(BUILD_DIR)/5_place.odb OUTPUT=$(BUILD_DIR)/5_place.v \
	  openroad -exit -no_init -threads 1 scripts/write_netlist.tcl)

scan-shift: finish
	$(MAKE) --no-print-directory scan-shift-stage

# Each build has its own run folder, since both grades are checked side by
# side.
scan-shift-stage:
	python3 scripts/scan_shift.py $(FINAL).v --work build/scan_shift/$(subst /,_,$(BUILD_DIR))

four-state: finish
	$(MAKE) --no-print-directory four-state-stage

four-state-stage:
	python3 scripts/four_state.py $(FINAL).v --name $(subst /,_,$(BUILD_DIR))

targets: finish
	SDC=$(SDC) INPUT=$(FINAL).odb SPEF=$(FINAL).CORNER.spef openroad -exit -no_init -threads $(THREADS) \
	  scripts/target_report.tcl | tee $(REPORTS)/targets.rpt

clocks: finish
	SDC=$(SDC) INPUT=$(FINAL).odb SPEF=$(FINAL).CORNER.spef openroad -exit -no_init -threads $(THREADS) \
	  scripts/clock_report.tcl | tee $(REPORTS)/final_clocks.rpt

checks: scan-shift four-state targets clocks

cases: place-netlist
	tests/cases/scan_shift_bad.sh $(BUILD_DIR)/5_place.v
	tests/cases/four_state_reset_tied.sh $(BUILD_DIR)/5_place.v
	THREADS=$(THREADS) tests/cases/clock_report_tight.sh $(BUILD_DIR)/5_place.odb
	tests/cases/feed_points_strap_removed.sh $(BUILD_DIR)/5_place.odb
	tests/cases/grade_design_file_dropped.sh
	tests/cases/ddr3_checker_bad.sh
	status=0; \
	INPUT=$(BUILD_DIR)/5_place.odb EXTRA_SDC=tests/cases/target_report_tight.sdc \
	  openroad -exit -no_init -threads $(THREADS) scripts/target_report.tcl || status=$$?; \
	[[ $$status -eq 1 ]] || { echo "target_report: exit $$status where 1 was expected"; exit 1; }

# ============================================================================
# ECO revision
# ============================================================================

# The frozen RTL and bench stay as they are. The ECO's changes are patches in
# eco/, applied to a copy whose design.json names the patched files, so that
# signoff runs the bench on the ECO revision from a configuration that names
# that design.json. A patch that needs fuzz stops the target.
ECO_SRC     := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-rtl eco-synth

eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file; \
	done
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; path = src + "/design.json"; design = json.load(open(path)); \
	  design["files"] = [src + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)

# bench, coverage and mutants of the ECO revision, on the patched copy
.PHONY: eco-bench eco-bench-stage

eco-bench: eco-rtl
	$(MAKE) --no-print-directory eco-bench-stage

eco-bench-stage:
	signoff run signoff/$(DESIGN)_eco.toml -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff_bench_eco

# synthesis of the patched RTL, for its cell and flop counts and as the
# reference of the graft, and its netlist before mapping, for the patch
ECO_BUILD := build/eco/$(DESIGN)
BASE_DIR  := $(BUILD_DIR)

eco-synth: BUILD_DIR := $(ECO_BUILD)
eco-synth: RTL := $(addprefix $(ECO_SRC)/,$(RTL))
eco-synth: eco-rtl
	$(call stage,$(BUILD_DIR)/1_synth.v,$(FLOW_DIR)/synth.tcl $(RTL),\
	  $(STAGE_ENV) RTL="$(RTL)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  yosys -c $(FLOW_DIR)/synth.tcl)
	$(call stage,$(BUILD_DIR)/1_structure.v,$(FLOW_DIR)/eco_structure.tcl $(RTL),\
	  $(STAGE_ENV) RTL="$(RTL)" CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) OUTPUT=$(BUILD_DIR)/1_structure.v \
	  yosys -c $(FLOW_DIR)/eco_structure.tcl)

# The graft on the base's repaired routed database (the one that is signed
# off), and fill, netlist, SPEF and GDS of the result. Both run in a make of
# their own with BUILD_DIR set to the ECO's folder, because a prerequisite
# would inherit it and build the base there.
.PHONY: eco eco-finish eco-stage eco-finish-stage

eco: fix eco-synth
	$(MAKE) --no-print-directory eco-stage

eco-finish: eco
	$(MAKE) --no-print-directory eco-finish-stage

eco-stage eco-finish-stage: BUILD_DIR := $(ECO_BUILD)

eco-stage:
	$(call stage,$(BUILD_DIR)/7_eco.odb,\
	  $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_diff.tcl $(FLOW_DIR)/edit.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/common.tcl scripts/clock_report.tcl $(SDC) \
	  $(BASE_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_structure.v $(BASE_DIR)/7_fix.odb,\
	  $(STAGE_ENV) INPUT=$(BASE_DIR)/7_fix.odb OUTPUT=$(BUILD_DIR)/7_eco.odb \
	  BASE_NETLIST=$(BASE_DIR)/1_synth.v ECO_NETLIST=$(BUILD_DIR)/1_synth.v ECO_STRUCTURE=$(BUILD_DIR)/1_structure.v \
	  $(OPENROAD) $(FLOW_DIR)/eco.tcl)

eco-finish-stage:
	$(call stage,$(BUILD_DIR)/8_final.odb,\
	  $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream.py scripts/clock_report.tcl $(FLOW_DIR)/common.tcl $(SDC) \
	  $(BUILD_DIR)/7_eco.odb,\
	  $(STAGE_ENV) INPUT=$(BUILD_DIR)/7_eco.odb OUTPUT=$(BUILD_DIR)/8_final.odb \
	  $(OPENROAD) $(FLOW_DIR)/finish.tcl)

# the ECO revision's views, from its own folder
eco-views: eco-finish
	$(MAKE) --no-print-directory eco-views-stage

eco-views-stage: BUILD_DIR := $(ECO_BUILD)
eco-views-stage: views-stage

# the ECO revision's scan shift and four-state simulations, by the base's
# recipes on the ECO's final netlist
eco-checks: eco-finish
	$(MAKE) --no-print-directory eco-checks-stage

eco-checks-stage: BUILD_DIR := $(ECO_BUILD)
eco-checks-stage: scan-shift-stage four-state-stage

# ============================================================================
# Checks and sign-off
# ============================================================================

.PHONY: model bench ci-flow ci-grade ci-place-check ci signoff signoff-stage clean

model:
	$(MAKE) -C formal

# Release 1.2's bench and the head's at 8.333 ns. Every run's log must be
# equal but for the DDR3 timing set that the head's checker prints and the
# simulator's own closing lines. BENCH_NEW_CONFIG names the configuration
# whose runs are compared with release 1.2's at 8.333 ns.
BENCH_12         := build/bench_12
BENCH_NEW_CONFIG ?= signoff/rmc_top.toml

.PHONY: bench-12-compare

bench-12-compare:
	rm -rf $(BENCH_12)
	mkdir -p $(BENCH_12)/src
	git archive 1.2 | tar -x -C $(BENCH_12)/src
	cd $(BENCH_12)/src && signoff run signoff/rmc_top.toml --only bench --out ../old > ../old.log
	signoff run $(BENCH_NEW_CONFIG) --only bench --out $(BENCH_12)/new > $(BENCH_12)/new.log
	status=0; count=0; \
	for log in $(BENCH_12)/old/bench/run.*.log; do \
	  name=$$(basename "$$log"); \
	  count=$$((count + 1)); \
	  if diff <(grep -v '^- ' "$$log") <(grep -v '^DDR3 timing at tCK\|^- ' "$(BENCH_12)/new/bench/$$name") > /dev/null; then \
	    echo "equal:   $$name"; \
	  else \
	    echo "differs: $$name"; status=1; \
	  fi; \
	done; \
	[[ $$count -eq 12 ]] || { echo "$$count runs of release 1.2 where 12 were expected"; status=1; }; \
	exit $$status

# cores of each bench run, all of the machine's unless given
BENCH_JOBS ?= $(shell nproc)

bench:
	signoff run $(CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff_bench

# Global placement and the checks that CI holds it to: floorplan and scan
# targets, legal macros, connected supplies, then every constraint against
# the placed database in every mode.
ci-flow: place-netlist
	$(MAKE) ci-place-check
	python3 scripts/scan_shift.py $(BUILD_DIR)/5_place.v
	python3 scripts/four_state.py $(BUILD_DIR)/5_place.v
	$(MAKE) cases

# The 133 MHz grade in CI: its design file against design.json, its design
# entry, lock and bench at 7.5 ns, and its own placement held to the same
# floorplan checks and early sign-off.
ci-grade:
	python3 scripts/grade_design.py design.json designs/rmc_top_133.json
	signoff run signoff/rmc_top_133.toml -j $(BENCH_JOBS) --only lock,design,bench --out build/signoff_bench_133
	$(MAKE) GRADE=133 place
	$(MAKE) GRADE=133 ci-place-check

# the placed database of either grade against its floorplan checks
ci-place-check:
	ODB=$(BUILD_DIR)/5_place.odb FLOW_DIR=$(FLOW_DIR) \
	  openroad -python -exit -no_init scripts/check_floorplan.py
	$(STAGE_ENV) INPUT=$(BUILD_DIR)/5_place.odb \
	  $(OPENROAD) $(FLOW_DIR)/check_place.tcl
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD_DIR)/5_place.odb

# Three streams run beside the base placement and its checks, with thread
# counts pinned so that together they take the 15 cores of the CI machine:
# the base bench (4), the ECO revision's bench (4) and the grade's bench,
# placement and checks (3), against ci-flow's 4. The ECO revision's sources
# are patched first, so that a patch that no longer applies stops CI at once.
CI_LOGS := build/ci_bench.log build/ci_eco_bench.log build/ci_grade.log

ci:
	mkdir -p build
	$(MAKE) eco-rtl
	status=0; \
	$(MAKE) BENCH_JOBS=4 bench > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) BENCH_JOBS=4 eco-bench-stage > build/ci_eco_bench.log 2>&1 & eco=$$!; \
	$(MAKE) BENCH_JOBS=3 THREADS=3 ci-grade > build/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) THREADS=4 ci-flow || status=1; \
	wait $$bench || status=1; \
	wait $$eco || status=1; \
	wait $$grade || status=1; \
	for log in $(CI_LOGS); do \
	  echo "==== $$log"; \
	  cat $$log; \
	done; \
	exit $$status

# Every stage whose script exists, then the whole sign-off run.
FLOW_STAGES := $(foreach name,synth floorplan scan pdn place cts route repair fix finish,\
                 $(if $(wildcard $(FLOW_DIR)/$(name).tcl),$(name)))

# The own checks run even when the command fails, and either failing
# fails the target. Every sign-off run adds its figures to
# runs/signoff.csv. The ECO revision follows the base: its graft on the
# base's routed database, its sign-off, its scan shift and four-state
# simulations. The views are written at the end.
signoff-stage:
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views || status=1; \
	if [[ $(GRADE) == 120 ]]; then \
	  $(MAKE) eco-finish || status=1; \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --record --out build/signoff/$(DESIGN)_eco || status=1; \
	  $(MAKE) -k eco-checks-stage || status=1; \
	  $(MAKE) eco-views || status=1; \
	else \
	  $(MAKE) grade-compare || status=1; \
	fi; \
	exit $$status

# Both grades are built side by side, with the threads shared out, and
# their sign-off runs and checks then run side by side as well.
SIDE_THREADS ?= 4
SIDE_ROUTE_THREADS ?= 7

signoff:
	status=0; \
	$(MAKE) GRADE=120 THREADS=$(SIDE_THREADS) ROUTE_THREADS=$(SIDE_ROUTE_THREADS) $(lastword $(FLOW_STAGES)) & base=$$!; \
	$(MAKE) GRADE=133 THREADS=$(SIDE_THREADS) ROUTE_THREADS=$(SIDE_ROUTE_THREADS) $(lastword $(FLOW_STAGES)) & grade=$$!; \
	wait $$base || status=1; \
	wait $$grade || status=1; \
	[[ $$status == 0 ]] || exit 1; \
	$(MAKE) GRADE=120 THREADS=$(SIDE_ROUTE_THREADS) signoff-stage & base=$$!; \
	$(MAKE) GRADE=133 THREADS=$(SIDE_ROUTE_THREADS) signoff-stage & grade=$$!; \
	wait $$base || status=1; \
	wait $$grade || status=1; \
	exit $$status

# ============================================================================
# 133 MHz grade against rmc_top
# ============================================================================

# The grade keeps rmc_top's floorplan, power grid and RTL. Its floorplan and
# power-grid databases equal rmc_top's, and the feed points that the chip's
# rails find on the TopMetal1 straps of both final databases are the same.
# The grade's design file is a copy of design.json with its own clocks and
# flow SDC, and nothing else may differ, so both grades are built from the
# same RTL files. Pins, pin order and outline are held by the sign-off's
# [frozen].
GRADE_COMPARE := build/rmc_top_133/reports

.PHONY: grade-compare

grade-compare:
	python3 scripts/grade_design.py design.json designs/rmc_top_133.json
	cmp build/rmc_top/2_floorplan.odb build/rmc_top_133/2_floorplan.odb
	cmp build/rmc_top/4_pdn.odb build/rmc_top_133/4_pdn.odb
	ODB=build/rmc_top/8_final.odb openroad -python -exit -no_init scripts/feed_points.py > $(GRADE_COMPARE)/feed_points_rmc_top.txt
	ODB=build/rmc_top_133/8_final.odb openroad -python -exit -no_init scripts/feed_points.py > $(GRADE_COMPARE)/feed_points_rmc_top_133.txt
	diff $(GRADE_COMPARE)/feed_points_rmc_top.txt $(GRADE_COMPARE)/feed_points_rmc_top_133.txt
	@echo "grade-compare: design file, floorplan, grid, feed points and RTL equal to rmc_top's"

clean:
	rm -rf $(BUILD_DIR)
