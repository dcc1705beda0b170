# rtc_collector build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := rtc_collector
BUILD ?= build/$(DESIGN)
NETLIST ?= build/$(DESIGN)/synth/$(DESIGN).v
SDC ?= constraints/$(DESIGN).func.sdc
THREADS ?= 8
# Placement is pinned at 4 threads: it took as long at 8 (runs route-d and fp-1),
# and a placement repeats exactly only at a fixed thread count. The clock tree and
# global route are pinned at 4 as well: the tree took 1,622 s at 8 threads (comb-1)
# and 1,710 s at 4 (hb-1), and the global route 7,802 s at 8 against 5,134 s at 4
# (grbal-2). Detailed routing and the ECO stage run at THREADS.
PLACE_THREADS ?= 4
TREE_THREADS ?= 4
OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOW_LIB := flow/lib
DESIGN_DIR := flow/$(DESIGN)
SETUP := $(DESIGN_DIR)/setup.tcl
LOGS := $(BUILD)/logs

export DESIGN_CONFIG := $(SETUP)
export DESIGN_DIR
export BUILD_DIR := $(BUILD)
export NETLIST SDC THREADS
export TMPDIR := /tmp

.PHONY: floorplan scan global place check_floorplan layout flow clean_flow FORCE
.PHONY: synth bench function early xcheck model own_checks ci signoff final_checks

flow: place check_floorplan layout

floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_1_scan.odb
global: $(BUILD)/2_2_global.odb
place: $(BUILD)/2_place.odb
layout: $(BUILD)/reports/place.png

# Stamp a stage with the hash of its inputs and settings; the file only changes
# when that content does, so file dates never trigger a rerun.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis does not depend on the thread count, so its stamp leaves it out.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one flow stage in OpenROAD, keeping its log, run time and peak memory
define run_stage
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "== $(1): $(notdir $@)"
	@/usr/bin/time -f "$(1): %e s, %M kB peak" -o $(LOGS)/$(1).time \
	  $(OPENROAD) -no_splash -exit $(FLOW_LIB)/$(or $(2),$(1)).tcl 2>&1 | tee $(LOGS)/$(1).log \
	  | { grep -E --line-buffered '^(FLOW|Error|\[ERROR|[a-z_ ]+: )' || true; }
	@cat $(LOGS)/$(1).time
endef

$(SDC):
	@echo "Constraints $(SDC) are missing."
	@exit 1

COMMON := $(FLOW_LIB)/common.tcl $(SETUP)

PLACE_STAGES := $(addprefix $(BUILD)/,1_1_floorplan 1_floorplan 2_1_scan 2_2_global 2_3_stitch 2_place)
$(PLACE_STAGES:%=%.sha) $(PLACE_STAGES:%=%.odb) $(BUILD)/2_place.def: override THREADS = $(PLACE_THREADS)
TREE_STAGES := $(addprefix $(BUILD)/,3_1_tree 3_2_shift 3_cts 4_groute)
$(TREE_STAGES:%=%.sha) $(TREE_STAGES:%=%.odb): override THREADS = $(TREE_THREADS)

$(BUILD)/1_1_floorplan.sha: $(NETLIST) $(SDC) $(COMMON) $(FLOW_LIB)/floorplan.tcl $(DESIGN_DIR)/floorplan.tcl FORCE
	$(stamp)
$(BUILD)/1_1_floorplan.odb: $(BUILD)/1_1_floorplan.sha
	$(call run_stage,floorplan)

$(BUILD)/1_floorplan.sha: $(BUILD)/1_1_floorplan.odb $(COMMON) $(FLOW_LIB)/pdn.tcl FORCE
	$(stamp)
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sha
	$(call run_stage,pdn)

$(BUILD)/2_1_scan.sha: $(BUILD)/1_floorplan.odb $(SDC) $(COMMON) $(FLOW_LIB)/scan.tcl FORCE
	$(stamp)
$(BUILD)/2_1_scan.odb: $(BUILD)/2_1_scan.sha
	$(call run_stage,scan)

$(BUILD)/2_2_global.sha: $(BUILD)/2_1_scan.odb $(SDC) $(COMMON) $(FLOW_LIB)/global_place.tcl FORCE
	$(stamp)
$(BUILD)/2_2_global.odb: $(BUILD)/2_2_global.sha
	$(call run_stage,global_place)

$(BUILD)/2_place.sha: $(BUILD)/2_3_stitch.odb $(SDC) $(COMMON) $(FLOW_LIB)/place_repair.tcl FORCE
	$(stamp)
$(BUILD)/2_place.odb: $(BUILD)/2_place.sha
	$(call run_stage,place_repair)

$(BUILD)/2_place.def: $(BUILD)/2_place.odb

# Scan chains
.PHONY: stitch check_chains scan_shift own_chain_checks

SHIFT_SDC := constraints/$(DESIGN).shift.sdc

stitch: $(BUILD)/2_3_stitch.odb

$(BUILD)/2_3_stitch.sha: $(BUILD)/2_2_global.odb $(SDC) $(SHIFT_SDC) constraints/$(DESIGN).common.sdc \
  $(COMMON) $(FLOW_LIB)/scan_stitch.tcl FORCE
	$(stamp)
$(BUILD)/2_3_stitch.odb: $(BUILD)/2_3_stitch.sha
	$(call run_stage,scan_stitch)

$(BUILD)/reports/scan_chains.txt: $(BUILD)/2_3_stitch.odb

# Hold the placed design to the chain rules, beside the floorplan and scan targets
check_floorplan: check_chains
check_chains: $(BUILD)/2_place.odb
	@mkdir -p $(LOGS)
	@CHECK_ODB=$(BUILD)/2_place.odb $(OPENROAD) -no_splash -exit scripts/check_chains.tcl 2>&1 \
	  | tee $(LOGS)/check_chains.log | { grep -E '^(PASS|FAIL|check_chains|Error)' || true; }

# Check the stitched chains in CI, ahead of the bad inputs, which read the same database
own_checks: own_chain_checks
own_chain_checks: $(BUILD)/2_3_stitch.odb
	CHECK_ODB=$(BUILD)/2_3_stitch.odb $(OPENROAD) -no_splash -exit scripts/check_chains.tcl

# Shift every chain at once in Verilator, by default on the stitched database
SHIFT_NETLIST ?= $(BUILD)/2_3_stitch.odb
scan_shift: $(BUILD)/reports/scan_chains.txt
	@mkdir -p $(LOGS)
	scripts/scan_shift.sh $(SHIFT_NETLIST) $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift 2>&1 \
	  | tee $(LOGS)/scan_shift.log

# Clock tree, routing and GDS
.PHONY: cts groute route eco finish gds

cts: $(BUILD)/3_cts.odb
groute: $(BUILD)/4_groute.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_2_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/3_1_tree.sha: $(BUILD)/2_place.odb $(SDC) $(COMMON) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/scan_restitch.tcl \
  $(DESIGN_DIR)/clock.tcl FORCE
	$(stamp)
$(BUILD)/3_1_tree.odb: $(BUILD)/3_1_tree.sha
	$(call run_stage,cts)

$(BUILD)/3_2_shift.sha: $(BUILD)/3_1_tree.odb $(SHIFT_SDC) $(COMMON) $(FLOW_LIB)/cts_shift.tcl $(DESIGN_DIR)/clock.tcl FORCE
	$(stamp)
$(BUILD)/3_2_shift.odb: $(BUILD)/3_2_shift.sha
	$(call run_stage,cts_shift)

$(BUILD)/3_cts.sha: $(BUILD)/3_2_shift.odb $(SDC) $(COMMON) $(FLOW_LIB)/cts_recheck.tcl $(DESIGN_DIR)/clock.tcl FORCE
	$(stamp)
$(BUILD)/3_cts.odb: $(BUILD)/3_cts.sha
	$(call run_stage,cts_recheck)

$(BUILD)/4_groute.sha: $(BUILD)/3_cts.odb $(SDC) $(COMMON) $(FLOW_LIB)/global_route.tcl $(DESIGN_DIR)/route.tcl $(DESIGN_DIR)/clock.tcl FORCE
	$(stamp)
$(BUILD)/4_groute.odb: $(BUILD)/4_groute.sha
	$(call run_stage,global_route)

$(BUILD)/5_route.sha: $(BUILD)/4_groute.odb $(COMMON) $(FLOW_LIB)/detail_route.tcl $(DESIGN_DIR)/route.tcl FORCE
	$(stamp)
$(BUILD)/5_route.odb: $(BUILD)/5_route.sha
	$(call run_stage,detail_route)

# Repair the routed database in both modes and route the changes
$(BUILD)/6_eco.sha: $(BUILD)/5_route.odb $(SDC) $(SHIFT_SDC) constraints/$(DESIGN).common.sdc $(COMMON) \
  $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_procs.tcl $(FLOW_LIB)/eco_extract.tcl $(DESIGN_DIR)/route.tcl $(DESIGN_DIR)/clock.tcl \
  $(DESIGN_DIR)/eco.tcl FORCE
	$(stamp)
$(BUILD)/6_eco.odb: export ECO_PASS := first
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.sha
	$(call run_stage,eco)

# Run the ECO stage's later rounds in a session of their own on its first round's database
$(BUILD)/6_1_eco.sha: $(BUILD)/6_eco.odb $(SDC) $(SHIFT_SDC) constraints/$(DESIGN).common.sdc $(COMMON) \
  $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_procs.tcl $(FLOW_LIB)/eco_extract.tcl $(DESIGN_DIR)/route.tcl $(DESIGN_DIR)/clock.tcl \
  $(DESIGN_DIR)/eco.tcl FORCE
	$(stamp)
$(BUILD)/6_1_eco.odb: export ECO_PASS := later
$(BUILD)/6_1_eco.odb: $(BUILD)/6_1_eco.sha
	$(call run_stage,eco_later,eco)

# Repair the hold misses that the later pass's extraction shows, in a session of its own
$(BUILD)/6_2_eco.sha: $(BUILD)/6_1_eco.odb $(SDC) $(SHIFT_SDC) constraints/$(DESIGN).common.sdc $(COMMON) \
  $(FLOW_LIB)/eco_hold.tcl $(FLOW_LIB)/eco_procs.tcl $(FLOW_LIB)/eco_extract.tcl $(DESIGN_DIR)/route.tcl \
  $(DESIGN_DIR)/clock.tcl $(DESIGN_DIR)/eco.tcl $(DESIGN_DIR)/eco_hold.tcl FORCE
	$(stamp)
$(BUILD)/6_2_eco.odb: $(BUILD)/6_2_eco.sha
	$(call run_stage,eco_hold)

$(BUILD)/final.sha: $(BUILD)/6_2_eco.odb $(COMMON) $(FLOW_LIB)/finish.tcl FORCE
	$(stamp)
$(BUILD)/final.odb: $(BUILD)/final.sha
	$(call run_stage,finish)

$(BUILD)/final.def: $(BUILD)/final.odb

# Stream the final DEF with the kit's cell layouts
$(BUILD)/final_gds.sha: $(BUILD)/final.def scripts/stream_gds.py FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/final_gds.sha
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "== stream_gds: $(notdir $@)"
	@/usr/bin/time -f "stream_gds: %e s, %M kB peak" -o $(LOGS)/stream_gds.time \
	  $(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(BUILD)/final.def -rd gds=$@ 2>&1 \
	  | tee $(LOGS)/stream_gds.log | { grep -E --line-buffered '^(FLOW|Error|ERROR|[a-z_ ]+: )' || true; }
	@cat $(LOGS)/stream_gds.time

# Hand-off views
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff tt
VIEW_MODES := func shift
VIEW_SETUP := $(SETUP) $(FLOW_LIB)/views.tcl
VIEW_CONSTRAINTS := $(wildcard constraints/$(DESIGN).*.sdc)
VIEW_PINS := $(foreach edge,north south east west,$(VIEWS)/$(DESIGN).pins.$(edge).csv)

# ESTIMATE_PARASITICS=1 times an unrouted stand-in on placement estimates and makes no SPEF.
# A filled stand-in is made by tests/cases/standin_final.tcl from 2_place.odb in a build
# folder of its own, and make must be kept from rebuilding it:
#   make views BUILD=build/standin ESTIMATE_PARASITICS=1 -o build/standin/final.odb \
#     -o build/standin/final.def -o build/standin/final.gds
export ESTIMATE_PARASITICS
VIEW_SPEF := $(if $(filter 1,$(ESTIMATE_PARASITICS)),,$(VIEWS)/$(DESIGN).spef)

.PHONY: views
.SECONDARY: $(VIEW_MODES:%=$(VIEWS)/sdc_%.sha) $(VIEW_CORNERS:%=$(VIEWS)/liberty_%.sha)
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_PINS) $(VIEW_SPEF) \
  $(VIEW_MODES:%=$(VIEWS)/$(DESIGN).%.sdc) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)

# Run one view session in OpenROAD, keeping its log, run time and peak memory
view_session = mkdir -p $(LOGS) && $(3) /usr/bin/time -f "$(1): %e s, %M kB peak" -o $(LOGS)/$(1).time \
  $(OPENROAD) -no_splash -exit $(2) 2>&1 | tee $(LOGS)/$(1).log \
  | { grep -E --line-buffered '^(views|pin_order|VIEWS|PIN ORDER|Error|\[ERROR)' || true; } && cat $(LOGS)/$(1).time

# Copy the final GDS once it matches the filled DEF
$(VIEWS)/gds.sha: $(BUILD)/final.gds $(BUILD)/final.def scripts/views_gds.py FORCE
	$(stamp)
$(VIEWS)/$(DESIGN).gds: $(VIEWS)/gds.sha
	@mkdir -p $(LOGS)
	@rm -f $@
	@/usr/bin/time -f "views_gds: %e s, %M kB peak" -o $(LOGS)/views_gds.time \
	  $(KLAYOUT) -zz -r scripts/views_gds.py -rd gds=$(BUILD)/final.gds -rd def=$(BUILD)/final.def -rd view=$@ 2>&1 \
	  | tee $(LOGS)/views_gds.log | { grep -E --line-buffered '^(views|VIEWS)' || true; }
	@cat $(LOGS)/views_gds.time

# Abstract LEF and netlist
$(VIEWS)/layout.sha: $(BUILD)/final.odb $(VIEW_SETUP) $(FLOW_LIB)/views_layout.tcl FORCE
	$(stamp)
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/layout.sha
	@rm -f $@ $(VIEWS)/$(DESIGN).v
	@$(call view_session,views_layout,$(FLOW_LIB)/views_layout.tcl) || { rm -f $(VIEWS)/$(DESIGN).v; exit 1; }
$(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).lef

# Pin order, one file an edge
$(VIEWS)/pins.sha: $(BUILD)/final.odb $(SETUP) scripts/pin_order.tcl FORCE
	$(stamp)
$(firstword $(VIEW_PINS)): $(VIEWS)/pins.sha
	@rm -f $(VIEW_PINS)
	@$(call view_session,pin_order,scripts/pin_order.tcl) || { rm -f $(VIEW_PINS); exit 1; }
$(wordlist 2,4,$(VIEW_PINS)): $(firstword $(VIEW_PINS))

# Extracted parasitics, one rule set for every corner
$(VIEWS)/parasitics.sha: $(BUILD)/final.odb $(VIEW_SETUP) $(FLOW_LIB)/views_parasitics.tcl FORCE
	$(stamp)
$(VIEWS)/$(DESIGN).spef: $(VIEWS)/parasitics.sha
	@rm -f $@
	@$(call view_session,views_parasitics,$(FLOW_LIB)/views_parasitics.tcl)

# Constraints of each mode, one session a mode
$(VIEWS)/sdc_%.sha: $(BUILD)/final.odb $(VIEW_SPEF) $(VIEW_CONSTRAINTS) $(VIEW_SETUP) $(FLOW_LIB)/views_sdc.tcl FORCE
	$(stamp)
$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS)/sdc_%.sha
	@rm -f $@
	@$(call view_session,views_sdc_$*,$(FLOW_LIB)/views_sdc.tcl,VIEW_MODE=$*)

# Timing models, one session a corner
$(VIEWS)/liberty_%.sha: $(BUILD)/final.odb $(VIEW_SPEF) $(VIEW_CONSTRAINTS) $(VIEW_SETUP) $(FLOW_LIB)/views_liberty.tcl FORCE
	$(stamp)
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/liberty_%.sha
	@rm -f $@
	@$(call view_session,views_liberty_$*,$(FLOW_LIB)/views_liberty.tcl,VIEW_CORNER=$*)

# Route a small core to a pin on each edge of the abstract and across it
.PHONY: check_abstract
check_abstract: $(VIEWS)/$(DESIGN).lef $(VIEW_PINS)
	@mkdir -p $(LOGS)
	@$(OPENROAD) -no_splash -exit scripts/check_abstract.tcl 2>&1 | tee $(LOGS)/check_abstract.log \
	  | { grep -E '^(check_abstract|CHECK ABSTRACT|Error|\[ERROR)' || true; }

# Time the abstract of each corner against the routed block, one session a corner and side
STA ?= sta
COMPARE_VIEWS ?= $(VIEWS)
COMPARE_DIR ?= $(BUILD)/compare
COMPARE_THREADS ?= 4

.PHONY: compare_views
compare_views:
	@mkdir -p $(COMPARE_DIR) $(LOGS)
	@for corner in ss tt ff; do \
	  for side in block abstract; do \
	    COMPARE_CORNER=$$corner COMPARE_SIDE=$$side COMPARE_VIEWS=$(COMPARE_VIEWS) COMPARE_DIR=$(COMPARE_DIR) \
	      THREADS=$(COMPARE_THREADS) $(STA) -no_splash -exit scripts/compare_views.tcl 2>&1 \
	      | tee $(LOGS)/compare_views_$${corner}_$$side.log \
	      | { grep -E --line-buffered '^(compare_views|COMPARE|Error)' || true; } || exit 1; \
	  done; \
	  cat $(COMPARE_DIR)/compare_$$corner.txt; \
	done

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(BUILD)/2_place.odb
	@$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log \
	  | { grep -E '^(PASS|FAIL|check_floorplan|Error)' || true; }

# Draw the placed and the routed layout
.PHONY: pictures
pictures: $(BUILD)/reports/place.png $(BUILD)/reports/route.png $(BUILD)/reports/congestion.png

$(BUILD)/reports/place.png: $(BUILD)/2_place.def scripts/layout_png.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r scripts/layout_png.py -rd def=$(BUILD)/2_place.def -rd png=$@

$(BUILD)/reports/route.png: $(BUILD)/final.def scripts/layout_png.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r scripts/layout_png.py -rd def=$(BUILD)/final.def -rd mode=route -rd png=$@

# Draw the global-route congestion of the routed-globally database
$(BUILD)/reports/congestion.png: $(BUILD)/4_groute.odb scripts/congestion_map.tcl scripts/congestion_png.py
	@mkdir -p $(@D) $(LOGS)
	CONGESTION_ODB=$(BUILD)/4_groute.odb CONGESTION_DIR=$(BUILD)/congestion \
	  $(OPENROAD) -no_splash -exit scripts/congestion_map.tcl 2>&1 | tee $(LOGS)/congestion_map.log \
	  | { grep -E '^(congestion_map|Error|\[ERROR)' || true; }
	python3 scripts/congestion_png.py $(BUILD)/congestion $@

clean_flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.sha $(BUILD)/*.def $(LOGS) $(BUILD)/reports

# Synthesis, redone when the RTL, the file list or the script changes
SYNTH_INPUTS := design.json $(wildcard rtl/*.sv) $(wildcard flow/synth/*)
build/$(DESIGN)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(stamp_inputs)
$(NETLIST): build/$(DESIGN)/synth/inputs.sha
	flow/synth/synth.sh

synth: $(NETLIST)

# Testbench, coverage and mutants by the sign-off command
SIGNOFF := signoff run signoff/$(DESIGN).toml
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# Constraints and taps on the globally placed database
early: $(BUILD)/2_2_global.odb
	$(SIGNOFF) --early $(BUILD)/2_2_global.odb --out build/signoff/early

# Four-state reset check
xcheck:
	scripts/xcheck.sh

# Murphi models of the completion protocol, outside CI
model:
	model/murphi/run.sh

# Own checks on the globally placed design, and each seen to fail on a bad input
own_checks: $(BUILD)/2_2_global.odb
	CHECK_ODB=$(BUILD)/2_2_global.odb $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
	python3 scripts/vt_share.py $(NETLIST)
	tests/run_bad_inputs.sh

# Continuous integration: function checks beside the flow through global placement
ci:
	@echo "ci: function checks in the background, log in build/ci/function.log"
	@mkdir -p build/ci
	@rm -f build/ci/function.rc
	@( $(MAKE) --no-print-directory function > build/ci/function.log 2>&1; echo $$? > build/ci/function.rc ) &
	$(MAKE) --no-print-directory global
	$(MAKE) --no-print-directory early own_checks xcheck
	@while [ ! -f build/ci/function.rc ]; do sleep 10; done
	@tail -n 30 build/ci/function.log
	@test "$$(cat build/ci/function.rc)" = 0
	@echo "ci: all checks passed"

# Own checks on the final layout: SLVT share, utilization and outline, floorplan and scan
# targets, chains and the shift through them, the four-state reset check and the abstract
final_checks: $(BUILD)/final.odb $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef $(VIEW_PINS)
	@rc=0; \
	python3 scripts/vt_share.py $(VIEWS)/$(DESIGN).v || rc=1; \
	$(MAKE) --no-print-directory check_abstract || rc=1; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl || rc=1; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) -no_splash -exit scripts/check_chains.tcl || rc=1; \
	scripts/scan_shift.sh $(BUILD)/final.odb $(BUILD)/reports/scan_chains.txt $(BUILD)/scan_shift_final || rc=1; \
	scripts/xcheck.sh || rc=1; \
	test $$rc = 0

# Full sign-off from a clean checkout: layout, views, the sign-off command and the own checks.
# SIGNOFF_FLAGS passes flags to the sign-off command, such as --record or --release.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds views
	@rc=0; \
	$(SIGNOFF) -j 6 $(SIGNOFF_FLAGS) --out build/signoff/full || rc=1; \
	$(MAKE) --no-print-directory final_checks || rc=1; \
	test $$rc = 0
