# ORFS design configuration for the merger. MERGER_ROOT, MERGER_RTL and MERGER_FLOW_DIR
# come from the repository Makefile.

# common
export DESIGN_NAME = merger
export DESIGN_NICKNAME = merger
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

export MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SDC_FILE = $(MERGER_ROOT)/constraints/func.sdc
export MERGER_SCAN_EN_FREE = 1
export SKIP_REPORT_METRICS = 1

# synth
export VERILOG_FILES = $(MERGER_RTL)
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
-include $(MERGER_FLOW_DIR)/floorplan/outline.mk
export FOOTPRINT_TCL = $(MERGER_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MERGER_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MERGER_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(MERGER_ROOT)/flow/pdn.tcl
# ORFS sources the global-route settings at the floorplan and keeps them in the database.
export FASTROUTE_TCL = $(MERGER_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# place
export PLACE_DENSITY = 0.62
# Global placement stops at 30% overflow and leaves the rest to detailed placement. On the
# RTL of run r16 the placer diverged three times once overflow fell to about 25%, with and
# without routability mode and at 6, 7 and 14 threads: overflow stayed there while the
# wirelength grew tenfold.
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3
# Timing-driven global placement aborts in OpenSTA (RequiredCmp::requiredsSave, assertion
# in a worker thread) once the pins are fixed on the L, so timing is repaired after placement.
export GPL_TIMING_DRIVEN = 0
# The region under the notch (runs/r12): the ports are buffered in the hook, before it.
export PRE_GLOBAL_PLACE_TCL = $(MERGER_ROOT)/flow/east_region.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(MERGER_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(MERGER_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(MERGER_ROOT)/flow/global_connect.tcl

# cts
export PRE_CTS_TCL = $(MERGER_ROOT)/flow/pre_cts.tcl
# The clk_core tree is built in PRE_CTS_TCL (flow/clock_tree.tcl), so the builder takes the
# divided roots only. SLVT clock buffers.
export CTS_ARGS = -clk_nets {clk_half_root clk_qtr_root} -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Repair margins, also used after global routing. Every one of the 20,000 scan shift paths
# is short, so each picosecond of hold margin costs buffers by the thousand: 20 ps gave
# 21,336 hold endpoints and stopped at 23,332 buffers (runs/r06).
export HOLD_SLACK_MARGIN = 5
# Slew repair aims 20% under Liberty's limit: after detailed routing, 365 pins of r12 read
# up to 412 ps at SS against the 320 ps that repair had met with estimated wires (runs/r13).
export SLEW_MARGIN = 20
# Setup margin of the repairs, 0 unless the global-route stage is given one (GRT_SETUP_MARGIN
# in the Makefile, as MERGER_SETUP_MARGIN): routed extraction read the worst paths 10 to
# 13 ps below global routing's estimate in r28 and r30 (runs/r30-level2-trim.rst).
export SETUP_SLACK_MARGIN = $(or $(MERGER_SETUP_MARGIN),0)
export POST_CTS_TCL = $(MERGER_ROOT)/flow/post_cts.tcl
export MERGER_SDC = $(SDC_FILE)

# grt
export PRE_GLOBAL_ROUTE_TCL = $(MERGER_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MERGER_ROOT)/flow/global_connect.tcl

# route

# final
export PRE_FINAL_REPORT_TCL = $(MERGER_ROOT)/flow/pre_final_report.tcl
