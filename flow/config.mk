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
export THURSO_POWER_CHANNEL_PITCH     = 45.36
export THURSO_POWER_CHANNEL_FIRST_ROW = 80
export THURSO_POWER_CHANNEL_ROWS      = 8
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
# Timing-driven placement pulls the bank loops and port paths together.
# Routability-driven placement spreads the inner corner and the channel
# mouths, where the crossbar and the 512-bit paths meet.
# Target density 0.60. One site of cell padding (density 0.66) took the
# densest bins of the global route down by a tenth but left the detailed
# router's counts as they were and cost 19 ps of setup (run record "Padded
# placement and the first routed database"), so cells are not padded.
export PLACE_DENSITY          = 0.60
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
