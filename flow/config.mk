# ORFS design configuration of thurso_rbu, by stage

THURSO_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THURSO_FLOW := $(THURSO_ROOT)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = thurso_rbu
export DESIGN_NICKNAME  = thurso_rbu

# Macros
MACRO_NAMES             = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners: synthesis maps at the slow corner, later stages time slow and fast.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT     = LVT SLVT RVT

# Synthesis
export SYNTH_HDL_FRONTEND   = slang
export VERILOG_FILES       ?= $(sort $(wildcard $(THURSO_ROOT)/rtl/*.sv))
export SDC_FILE             = $(THURSO_ROOT)/constraints/func.sdc
export SYNTH_HIERARCHICAL   = 0
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc

# Constraints: the flow times scan_en as a free input (func.sdc).
export THURSO_SCAN_FREE     = 1

# Floorplan: the outline comes from the synthesized area (flow/scripts/outline.py).
-include $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
export POST_FLOORPLAN_TCL  = $(THURSO_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(THURSO_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(THURSO_FLOW)/pdn_mesh.tcl
# Power channels: bands of rows removed under M8 channel straps, for the grid
# before the M8 mesh. With the mesh they are not needed: without them the
# global route's wire fell by 2.2% and its demand on M2 to M4 by 2 to 3%
# (run record "Route causes at global route"), so no row is removed.
export THURSO_POWER_CHANNEL_PITCH     = 45.36
export THURSO_POWER_CHANNEL_FIRST_ROW = 80
export THURSO_POWER_CHANNEL_ROWS      = 0
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
# Timing-driven placement pulls the bank loops and port paths together.
# Routability-driven placement spreads the inner corner and the channel
# mouths, where the crossbar and the 512-bit paths meet.
# Target density 0.50. The detailed router's markers on variant mesh follow
# the signal pins per um2 of their 10 um bin (correlation 0.62): at 0.60 the
# densest bins packed cells to 0.65 and 18 to 19 pins per um2. At 0.50 the
# 99th percentile bin holds 0.55 and 15.7 pins per um2, for 7% more global
# route wire, and setup after the repair on the global route is met (run
# record "Route causes at global route"). One site of cell padding at 0.60
# had left the router's counts as they were (run record "Padded placement
# and the first routed database"), so cells are not padded.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(THURSO_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(THURSO_FLOW)/place_repair.tcl

# Clock tree: the SDC is sourced again once the tree exists.
export SKIP_CTS_REPAIR_TIMING = 1
export THURSO_SDC             = $(SDC_FILE)
export POST_CTS_TCL           = $(THURSO_FLOW)/post_cts.tcl

# Final report
export PRE_FINAL_REPORT_TCL   = $(THURSO_FLOW)/pre_final_report.tcl

# GDS: the kit's fakerams have a LEF and Liberty but no layout, so the merge
# keeps them as empty cells of their LEF size.
export GDS_ALLOW_EMPTY        = fake.*
