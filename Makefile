# merger: RTL to GDS with OpenROAD-flow-scripts, and the checks around it

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON ?= python3

# design sources
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_DIR ?= build/flow

RESULTS := $(FLOW_DIR)/results/asap7/merger/base
LOGS := $(FLOW_DIR)/logs/asap7/merger/base
REPORTS := $(FLOW_DIR)/reports/asap7/merger/base
STAMPS := $(FLOW_DIR)/stamps

export MERGER_ROOT := $(ROOT)
export MERGER_RTL := $(addprefix $(ROOT)/,$(RTL_FILES))
export MERGER_FLOW_DIR := $(ROOT)/$(FLOW_DIR)
export TMPDIR ?= /tmp

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(FLOW_DIR) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

STAMP = $(PYTHON) flow/stamp.py --dir $(STAMPS) --config flow/config.mk

# stage(name, inputs, stage before, database, commands, further settings for the stamp)
define stage
.PHONY: $(1)
$(1): $(3)
	@if $$(STAMP) check $(1) $(if $(3),--after $(STAMPS)/$(3).sha256) --output $(4) \
	    --setting 'DONT_USE=$$(DONT_USE)' $(6) $(2); then :; else \
	  rm -f $(STAMPS)/$(1).sha256; \
	  $(5) && \
	  $$(STAMP) write $(1) $(if $(3),--after $(STAMPS)/$(3).sha256) \
	    --setting 'DONT_USE=$$(DONT_USE)' $(6) $(2); fi
endef

SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan.py flow/layout.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
  flow/fastroute.tcl flow/outline_frozen.json
PLACE_INPUTS := flow/east_region.tcl flow/scan_stitch.tcl flow/pre_detail_place.tcl flow/global_connect.tcl
CTS_INPUTS := flow/pre_cts.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/sram_clock.tcl flow/hold_repair.tcl constraints/func.sdc
GRT_INPUTS := flow/pre_global_route.tcl flow/global_connect.tcl flow/hold_repair.tcl flow/test_mode_fix.tcl
ROUTE_INPUTS := flow/global_connect.tcl
ECO_INPUTS := flow/eco.tcl flow/sram_clock.tcl flow/eco_apply.tcl flow/eco_edit.tcl flow/eco_route.tcl \
  flow/eco_reroute.tcl flow/eco_hold.tcl flow/eco_timing.tcl flow/eco_cells.tcl scripts/spef_drop_nets.py
FINAL_INPUTS := flow/pre_final_report.tcl scripts/eco_held_check.py

# The ECO and the final stage work in the flow variant 'eco', which starts from base's
# routed database; signoff reads the variant's 6_final.odb and GDS. The ECO swaps threshold
# flavours on the routed database (flow/eco.tcl, flow/eco_apply.tcl), which needs no new
# routing. With ECO_EDIT=1 it also adds cells (flow/eco_edit.tcl) and routes the changed
# nets with every other net held (flow/eco_route.tcl), which stops when the router leaves a
# violation against a held wire, after listing that net in 5_7_eco_release.txt; each
# further round routes the listed nets too. No round of that route has ended clean yet
# (runs/r14). With ECO_EDIT=2 the same edits, then hold repair at the fast corner alone in
# func and in shift (flow/eco_hold.tcl), are routed whole again from a new global route
# (flow/eco_reroute.tcl; OpenROAD's incremental ECO route with ECO_ROUTE_ATTEMPTS=N, which
# stopped on this design, runs/r20-routed-eco.rst), and a last round of threshold swaps
# follows on the new wires. Both are off by default.
# By default (ECO_EDIT=0) the swaps of flow/eco.tcl are followed by flow/eco_timing.tcl's
# sessions, each of one mode and one corner read as sign-off reads them: faster thresholds
# for the last setup misses, or a slower capture clock driver where none gains (func, SS),
# slower ones for hold (func and shift, FF) where setup has room, and a setup check;
# flow/eco_apply.tcl applies them (5_7_eco_swapped).
# ECO_EDIT=3 runs flow/eco_cells.tcl before those sessions: a buffer on test_mode and larger
# clock gates for slow register clock pins, routed incrementally with every other wire kept.
ECO_EDIT ?= 0
ECO_RESULTS := $(FLOW_DIR)/results/asap7/merger/eco
ifeq ($(ECO_EDIT),1)
ECO_CELLS = $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_edit.tcl RUN_LOG_NAME_STEM=5_6_eco_edit && \
  rm -f $(ECO_RESULTS)/5_7_eco_release.txt $(ECO_RESULTS)/6_1_fill.odb && \
  for round in 1 2 3; do \
    $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_7_eco_route && break; \
  done && test -f $(ECO_RESULTS)/6_1_fill.odb
ECO_CHECK = && $(PYTHON) scripts/eco_held_check.py $(ECO_RESULTS)/5_6_eco_edit.def $(ECO_RESULTS)/6_final.def \
    $(ECO_RESULTS)/5_7_eco_routed.txt $(FLOW_DIR)/logs/asap7/merger/eco/5_7_eco_route.log
else ifeq ($(ECO_EDIT),2)
ECO_CELLS = $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_edit.tcl RUN_LOG_NAME_STEM=5_6_eco_edit && \
  MERGER_ECO_HOLD_MODE=func $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl CORNERS=fast \
    RUN_LOG_NAME_STEM=5_6_eco_hold_func && \
  MERGER_ECO_HOLD_MODE=shift $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl CORNERS=fast \
    RUN_LOG_NAME_STEM=5_6_eco_hold_shift && \
  $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_7_eco_reroute && \
  MERGER_ECO_PASS=post $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_8_eco && \
  MERGER_ECO_PASS=post $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_9_eco_apply && \
  cp $(ECO_RESULTS)/5_9_eco_swapped.odb $(ECO_RESULTS)/6_1_fill.odb && \
  cp $(ECO_RESULTS)/5_9_eco_swapped.sdc $(ECO_RESULTS)/6_1_fill.sdc
ECO_CHECK =
else
# threshold swaps for the last setup and hold misses, one mode and corner a session; with
# ECO_EDIT=3 after flow/eco_cells.tcl's few new or larger cells and incremental route
ECO_THREADS ?= 4
ECO_LOGS := $(FLOW_DIR)/logs/asap7/merger/eco
ifeq ($(ECO_EDIT),3)
ECO_BASE := 5_6_eco_cells
ECO_FIRST = $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_cells.tcl RUN_LOG_NAME_STEM=5_6_eco_cells &&
else
ECO_BASE := 5_5_eco_swapped
ECO_FIRST =
endif
# ECO_HOLD_ROUNDS: rounds of the two hold sessions; each later round reads the SDC again on
# the design with every earlier swap, since the output ports' reference register can change
# with the swaps (flow/eco_timing.tcl; r39 missed output hold by 0.024 ps with one round)
ECO_HOLD_ROUNDS ?= 3
ECO_TIMING = FLOW_HOME=$(FLOW_HOME) MERGER_ECO_DIR=$(ROOT)/$(ECO_RESULTS) MERGER_ECO_BASE=$(ECO_BASE) \
  MERGER_ECO_ROUNDS=$(ECO_HOLD_ROUNDS) openroad -exit -no_splash -threads $(ECO_THREADS) $(ROOT)/flow/eco_timing.tcl
ECO_LATER_ROUNDS := $(if $(filter-out 1,$(ECO_HOLD_ROUNDS)),$(shell seq 2 $(ECO_HOLD_ROUNDS)))
ECO_CELLS = $(ECO_FIRST) rm -f $(ECO_RESULTS)/5_6_eco_*.txt $(ECO_LOGS)/5_6_eco_*.log && mkdir -p $(ECO_LOGS) && \
  MERGER_ECO_STEP=setup MERGER_ECO_MODE=func MERGER_ECO_CORNER=SS $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_setup_func.log 2>&1 && \
  MERGER_ECO_STEP=hold MERGER_ECO_MODE=func MERGER_ECO_CORNER=FF $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_hold_func.log 2>&1 && \
  MERGER_ECO_STEP=hold MERGER_ECO_MODE=shift MERGER_ECO_CORNER=FF $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_hold_shift.log 2>&1 && \
  $(foreach r,$(ECO_LATER_ROUNDS),$(foreach m,func shift,MERGER_ECO_STEP=hold MERGER_ECO_ROUND=$(r) MERGER_ECO_MODE=$(m) \
    MERGER_ECO_CORNER=FF $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_hold_$(m)_$(r).log 2>&1 && )) \
  MERGER_ECO_STEP=check MERGER_ECO_MODE=func MERGER_ECO_CORNER=SS $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_check_func.log 2>&1 && \
  MERGER_ECO_STEP=check MERGER_ECO_MODE=func MERGER_ECO_CORNER=FF $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_check_func_ff.log 2>&1 && \
  MERGER_ECO_STEP=check MERGER_ECO_MODE=shift MERGER_ECO_CORNER=FF $(ECO_TIMING) > $(ECO_LOGS)/5_6_eco_check_shift_ff.log 2>&1 && \
  grep -h "^==\|FLW-05" $(ECO_LOGS)/5_6_eco_*_*.log && \
  cat $(ECO_RESULTS)/5_6_eco_setup_func.txt $(ECO_RESULTS)/5_6_eco_hold_func.txt \
    $(ECO_RESULTS)/5_6_eco_hold_shift.txt \
    $(foreach r,$(ECO_LATER_ROUNDS),$(ECO_RESULTS)/5_6_eco_hold_func_$(r).txt $(ECO_RESULTS)/5_6_eco_hold_shift_$(r).txt) \
    > $(ECO_RESULTS)/5_6_eco_timing_swaps.txt && \
  MERGER_ECO_PASS=timing MERGER_ECO_BASE=$(ECO_BASE) $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl \
    RUN_LOG_NAME_STEM=5_7_eco_apply && \
  cp $(ECO_RESULTS)/5_7_eco_swapped.odb $(ECO_RESULTS)/6_1_fill.odb && \
  cp $(ECO_RESULTS)/5_7_eco_swapped.sdc $(ECO_RESULTS)/6_1_fill.sdc
ECO_CHECK =
endif

$(eval $(call stage,synth,$(SYNTH_INPUTS),,$(RESULTS)/1_synth.odb,\
  $$(ORFS) do-yosys-canonicalize do-yosys do-1_synth))
# CLOCK_PLAN=2: clk_core and scan_clk enter in the south-edge column nearest the farthest
# core clock sink (flow/layout.tcl), the core trunk is built from the root down
# (flow/clock_tree.tcl) and clock nets route on M6 and M7 (flow/fastroute.tcl); the default
# for release 1.2. CLOCK_PLAN=1 is release 1.1's clocking.
CLOCK_PLAN ?= 2
export MERGER_CLOCK_PLAN := $(CLOCK_PLAN)
$(eval $(call stage,floorplan,$(FLOORPLAN_INPUTS),synth,$(RESULTS)/2_floorplan.odb,\
  $$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(FLOW_DIR)/floorplan \
    --frozen flow/outline_frozen.json && \
  $$(ORFS) do-floorplan,--setting 'CLOCK_PLAN=$(CLOCK_PLAN)'))
$(eval $(call stage,place,$(PLACE_INPUTS),floorplan,$(RESULTS)/3_place.odb,\
  $$(ORFS) do-place))
# Hold is repaired in a session of each corner alone (flow/hold_repair.tcl).
HOLD_REPAIR = $$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold_repair.tcl

# Settings of the tree and global-route stages, kept in their stamps:
# TRUNK_WIDTH  width of the tree's trunk nets on M5 and M6, in the layer's widths (flow/post_cts.tcl)
# GATE_CELL    master of every clock-gate copy (flow/pre_cts.tcl)
# GATE_GROUP   most registers under one clock-gate copy (flow/pre_cts.tcl): 24 for
#              CLOCK_PLAN=1 (release 1.1), 18 for CLOCK_PLAN=2, whose r43 missed the TT
#              clock-pin slew on a leaf of 23 registers
# TEST_MODE_BUFFER=1  select inverters by their muxes and a buffer by test_mode's far pins,
#              after global routing (flow/test_mode_fix.tcl; before global routing in r34,
#              r36 and r37, flow/pre_global_route.tcl up to commit 1b0b1a0)
# TREE_TRIM=1  level-2 buffers of the core tree trimmed to the latest, each SRAM macro by its
#              own paths (flow/post_cts.tcl)
# GRT_SETUP_MARGIN  setup margin in ps of the repair after global routing (flow/config.mk)
# The defaults are r39's flow (runs/r37-sram-trim.rst): TREE_TRIM=1, TEST_MODE_BUFFER=1 and
# GRT_SETUP_MARGIN=10. TREE_TRIM=0 TEST_MODE_BUFFER=0 GRT_SETUP_MARGIN=0 give r20's flow, that
# of release 1.0 (r28). TRUNK_WIDTH is 1 or 5, since M5's
# and M6's width tables allow no width between (r33 tried 2). r34 set all three and was
# routed: the extraction rules give a wide wire the layer's resistance per um, so its clock
# came out as r20's, and global routing's estimate, which does scale with the width, had
# led its hold repair astray, and its ICGx5 copies did not meet the clock-pin slew
# (runs/r31-trunk-width.rst). r36 sets TEST_MODE_BUFFER alone.
TRUNK_WIDTH ?= 1
GATE_CELL ?= ICGx4_ASAP7_75t_SL
GATE_GROUP ?= $(if $(filter 2,$(CLOCK_PLAN)),18,24)
TEST_MODE_BUFFER ?= 1
TREE_TRIM ?= 1
GRT_SETUP_MARGIN ?= 10
export MERGER_TRUNK_WIDTH := $(TRUNK_WIDTH)
export MERGER_GATE_CELL := $(GATE_CELL)
export MERGER_GATE_GROUP := $(GATE_GROUP)
export MERGER_TEST_MODE_BUFFER := $(TEST_MODE_BUFFER)
export MERGER_TREE_TRIM := $(TREE_TRIM)
$(eval $(call stage,cts,$(CTS_INPUTS),place,$(RESULTS)/4_cts.odb,\
  $$(ORFS) do-cts && \
  MERGER_HOLD_STAGE=cts $(HOLD_REPAIR) CORNERS=slow RUN_LOG_NAME_STEM=4_2_hold_slow && \
  MERGER_HOLD_STAGE=cts $(HOLD_REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=4_3_hold_fast,\
  --setting 'TRUNK_WIDTH=$(TRUNK_WIDTH)' --setting 'GATE_CELL=$(GATE_CELL)' \
  --setting 'TREE_TRIM=$(TREE_TRIM)' --setting 'CLOCK_PLAN=$(CLOCK_PLAN)' \
  --setting 'GATE_GROUP=$(GATE_GROUP)'))
$(eval $(call stage,grt,$(GRT_INPUTS),cts,$(RESULTS)/5_1_grt.odb,\
  MERGER_SETUP_MARGIN=$(GRT_SETUP_MARGIN) $$(ORFS) do-5_1_grt && \
  $(if $(filter-out 0,$(TEST_MODE_BUFFER)),$$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/test_mode_fix.tcl RUN_LOG_NAME_STEM=5_1_test_mode &&) \
  MERGER_HOLD_STAGE=grt $(HOLD_REPAIR) CORNERS=slow RUN_LOG_NAME_STEM=5_1_hold_slow && \
  MERGER_HOLD_STAGE=grt $(HOLD_REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=5_1_hold_fast,\
  --setting 'TEST_MODE_BUFFER=$(TEST_MODE_BUFFER)' --setting 'GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN)' \
  --setting 'CLOCK_PLAN=$(CLOCK_PLAN)'))
$(eval $(call stage,route,$(ROUTE_INPUTS),grt,$(RESULTS)/5_route.odb,\
  $$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage,eco,$(ECO_INPUTS),route,$(ECO_RESULTS)/6_1_fill.odb,\
  mkdir -p $(ECO_RESULTS) && cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/ && \
  $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
  $$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply && \
  $(ECO_CELLS),--setting ECO_EDIT=$(ECO_EDIT) --setting ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS)))
$(eval $(call stage,final,$(FINAL_INPUTS),eco,$(ECO_RESULTS)/6_final.gds,\
  $$(ORFS) FLOW_VARIANT=eco do-6_report do-gds $(ECO_CHECK)))

.PHONY: flow
flow: final

# CI: the flow through placement, then the gates on the placed database
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(RESULTS)/3_place.odb \
  CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_CONFIG=flow/config.mk

.PHONY: ci-flow
ci-flow: place check-flow check-floorplan
	signoff run signoff/merger.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

# The flow's own constraints (func). In shift, OpenSTA passes no clock through an ICG whose
# SE is held at 1, so every register behind a clock gate reads as unconstrained there;
# signoff --early judges the shift file instead.
.PHONY: check-flow
check-flow:
	$(CHECK_ENV) CHECK_SDC=constraints/func.sdc openroad -exit -no_splash -threads $(NUM_CORES) \
	  scripts/check_flow.tcl 2>&1 | tee $(REPORTS)/check_flow.log

.PHONY: check-floorplan
check-floorplan:
	$(CHECK_ENV) openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log

# hand-off views from the final database: GDS, LEF, both netlists, SPEF and the pin table, per
# mode and corner the standalone SDC, per corner the late and early Liberty models of func, and the notes to
# them. Each corner is an OpenROAD session of its own, and check-views reads every view back.
VIEWS := $(FLOW_DIR)/views
VIEW_THREADS ?= 4
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
  VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_GDS=$(ECO_RESULTS)/6_final.gds VIEW_OUT=$(VIEWS)
VIEW_SESSION = openroad -exit -no_splash -threads $(VIEW_THREADS) scripts/handoff_views.tcl

.PHONY: views check-views
views: final
	mkdir -p $(VIEWS)
	$(VIEW_ENV) VIEW_MODE=func VIEW_CORNER=ss VIEW_FIRST=1 $(VIEW_SESSION)
	$(VIEW_ENV) VIEW_MODE=func VIEW_CORNER=tt $(VIEW_SESSION)
	$(VIEW_ENV) VIEW_MODE=func VIEW_CORNER=ff $(VIEW_SESSION)
	$(VIEW_ENV) VIEW_MODE=shift VIEW_CORNER=ss $(VIEW_SESSION)
	$(VIEW_ENV) VIEW_MODE=shift VIEW_CORNER=ff $(VIEW_SESSION)
	$(PYTHON) scripts/views_notes.py $(VIEWS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_views.py $(VIEWS)

check-views:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_views.py $(VIEWS)

# layout picture of the placed database
.PHONY: picture
picture:
	mkdir -p runs/img
	DUMP_ODB=$(RESULTS)/3_place.odb DUMP_JSON=$(REPORTS)/place_layout.json openroad -exit -no_splash scripts/layout_dump.tcl
	$(PYTHON) scripts/layout_image.py $(REPORTS)/place_layout.json runs/img/place.png

# clock-tree picture of the final database
.PHONY: clock-picture
clock-picture:
	mkdir -p runs/img
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_JSON=$(REPORTS)/clock_tree.json \
	  openroad -exit -no_splash -threads 2 scripts/clock_tree_dump.tcl
	$(PYTHON) scripts/clock_tree_image.py $(REPORTS)/clock_tree.json runs/img/clock_tree.png "$(notdir $(FLOW_DIR)) final"

# models and testbench
.PHONY: model
model:
	bash model/murphi/run.sh

# The README's test command, run by CI: function checks, the reset simulation, then the
# flow through placement with its gates.
.PHONY: test test-function
test: test-function ci-flow
	signoff run signoff/merger.toml -D flow=$(FLOW_DIR) -D final=3_place -D variant=base --only size,structure,crossings \
	  --out build/signoff/logic

test-function:
	signoff run signoff/merger.toml --only lock,design,bench,mutants,coverage --out build/signoff/function
	bash tests/reset_sim/run.sh
	sh scripts/rtl_test_mode_equiv.sh
	sh scripts/rtl_grant_path_proof.sh
	BUILD_DIR=$(ROOT)/build/clock_report_cases bash tests/cases/clock_report/run.sh
	$(PYTHON) scripts/crossing_table.py --run cases tests/cases/crossing_table/func_ss.txt \
	  tests/cases/crossing_table/func_ff.txt > /dev/null
	mkdir -p $(ROOT)/build && cd tests/cases/spef_drop && $(PYTHON) $(ROOT)/scripts/spef_drop_nets.py small.spef drop.txt $(ROOT)/build/spef_drop.spef && \
	  if $(PYTHON) $(ROOT)/scripts/spef_drop_nets.py bad_id.spef drop.txt $(ROOT)/build/spef_drop.spef 2>/dev/null; then \
	    echo "spef_drop_nets.py passed the bad case bad_id.spef"; exit 1; fi
	cd tests/cases/crossing_table && for bad in "func_ss.txt bad_missing_ff.txt" "bad_unread_ss.txt func_ff.txt"; do \
	  if $(PYTHON) $(ROOT)/scripts/crossing_table.py --run cases $$bad > /dev/null 2>&1; then \
	    echo "crossing_table.py passed the bad case $$bad"; exit 1; fi; done
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_views.py tests/cases/views_liberty --only liberty_ss \
	  --work $(ROOT)/build/views_liberty_case > /dev/null
	if FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_views.py tests/cases/views_liberty_optimistic --only liberty_ss \
	  --work $(ROOT)/build/views_liberty_case > /dev/null 2>&1; then \
	  echo "check_views.py passed the bad case views_liberty_optimistic"; exit 1; fi

# Sign-off from a clean checkout: the flow to GDS, then side by side the signoff command (its
# figures written to runs/signoff.csv), the project's own scripts (make acceptance) and the
# hand-off views (make views), each with its log in $(FLOW_DIR). Every part runs; the target
# fails if any of them does.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff
signoff: final
	rm -f $(FLOW_DIR)/signoff.rc $(FLOW_DIR)/acceptance.rc $(FLOW_DIR)/views.rc; \
	( signoff run signoff/merger.toml -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS) > $(FLOW_DIR)/signoff.log 2>&1 \
	  && echo 0 > $(FLOW_DIR)/signoff.rc || echo 1 > $(FLOW_DIR)/signoff.rc ) & \
	( $(MAKE) --no-print-directory acceptance FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) > $(FLOW_DIR)/acceptance.log 2>&1 \
	  && echo 0 > $(FLOW_DIR)/acceptance.rc || echo 1 > $(FLOW_DIR)/acceptance.rc ) & \
	( $(MAKE) --no-print-directory views FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) > $(FLOW_DIR)/views.log 2>&1 \
	  && echo 0 > $(FLOW_DIR)/views.rc || echo 1 > $(FLOW_DIR)/views.rc ) & \
	wait; status=0; \
	for part in signoff acceptance views; do \
	  tail -n 25 $(FLOW_DIR)/$$part.log || true; rc=$$(cat $(FLOW_DIR)/$$part.rc 2>/dev/null || echo none); \
	  echo "make signoff: $$part exit $$rc"; test "$$rc" = 0 || status=1; \
	done; \
	exit $$status

# The project's own scripts on the final database, each output kept under $(ACCEPT): scan
# shift through every chain, the four-state reset simulation on the RTL, the synthesized and
# the final netlist, the clock report per mode and corner with the final SPEF (the four side
# by side), and from the clock reports the crossing-skew table.
ACCEPT := $(FLOW_DIR)/acceptance
RUN_NAME ?= $(patsubst flow_%,%,$(notdir $(FLOW_DIR)))
.PHONY: acceptance
acceptance: final
	rm -rf $(ACCEPT); mkdir -p $(ACCEPT); status=0; \
	$(PYTHON) scripts/scan_shift/scan_shift.py --odb $(ECO_RESULTS)/6_final.odb --work $(ACCEPT)/scan_shift \
	  2>&1 | tee $(ACCEPT)/scan_shift.txt || status=1; \
	bash tests/reset_sim/run.sh 2>&1 | tee $(ACCEPT)/reset_sim_rtl.txt || status=1; \
	NETLIST=$(RESULTS)/1_2_yosys.v BUILD_DIR=$(ACCEPT)/reset_sim_synth bash tests/reset_sim/run.sh \
	  2>&1 | tee $(ACCEPT)/reset_sim_synth.txt || status=1; \
	NETLIST=$(ECO_RESULTS)/6_final.v BUILD_DIR=$(ACCEPT)/reset_sim_final bash tests/reset_sim/run.sh \
	  2>&1 | tee $(ACCEPT)/reset_sim_final.txt || status=1; \
	for mode in func shift; do for corner in ss ff; do \
	  ( if CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_MODE=$$mode \
	    CLOCK_CORNER=$$corner openroad -exit -no_splash -threads 3 scripts/clock_report.tcl \
	    > $(ACCEPT)/clock_$${mode}_$${corner}.txt 2>&1; then echo 0; else echo 1; fi \
	    > $(ACCEPT)/clock_$${mode}_$${corner}.rc ) & \
	done; done; wait; \
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_RUN=$(RUN_NAME) \
	  CLOCK_TABLE=$(ACCEPT)/clock_path_table.rst openroad -exit -no_splash -threads 3 scripts/clock_path_table.tcl \
	  > $(ACCEPT)/clock_path_table.log 2>&1 || status=1; \
	for mode in func shift; do for corner in ss ff; do \
	  cat $(ACCEPT)/clock_$${mode}_$${corner}.txt; \
	  test "$$(cat $(ACCEPT)/clock_$${mode}_$${corner}.rc)" = 0 || status=1; \
	done; done; \
	$(PYTHON) scripts/crossing_table.py --run $(RUN_NAME) $(ACCEPT)/clock_func_ss.txt $(ACCEPT)/clock_func_ff.txt \
	  > $(ACCEPT)/crossing_skew.rst || status=1; \
	cat $(ACCEPT)/crossing_skew.rst; \
	grep -h "^PASS\|^FAIL\|^clock_report" $(ACCEPT)/*.txt; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)

.PHONY: help
help:
	@echo "targets: synth floorplan place cts grt route eco final views check-views acceptance signoff flow ci-flow check-flow check-floorplan picture clock-picture model test clean-flow"
	@echo "options: NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) ECO_EDIT=$(ECO_EDIT)"
