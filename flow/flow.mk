# Flow of thurso_rbu through placement on OpenROAD-flow-scripts.
# Included by the top Makefile; every output goes under build/flow.

FLOW_HOME    ?= /opt/orfs/flow
THURSO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(THURSO_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 4
PYTHON3      ?= python3
PYTHON_EXE   ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/thurso_rbu/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/thurso_rbu/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/thurso_rbu/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/thurso_rbu/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin, so synthesis must not pick it. The platform's list
# is replaced on the command line because its configuration overwrites it.
# Synthesis maps to LVT alone; repair may then use SLVT and RVT.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(THURSO_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) $(FLOW_EXTRA)

FLOORPLAN_HOOKS = $(THURSO_ROOT)/flow/config.mk $(THURSO_ROOT)/flow/scripts/outline.py \
  $(addprefix $(THURSO_ROOT)/flow/scripts/,floorplan.tcl macros.tcl power_channels.tcl pins.tcl scan_swap.tcl pdn.tcl pdn_mesh.tcl)
PLACE_HOOKS = $(THURSO_ROOT)/flow/scripts/scan_stitch.tcl $(THURSO_ROOT)/flow/scripts/place_repair.tcl

.PHONY: synth floorplan place ci-flow flow-checks placed-timing placed-image density-map \
  cts-seed regrid cts grt flow-cts flow-grt grt-repair cts-timing route route-detail route-finish eco route-more marker-route vt-swap final bumps unit-spread

# Synthesis
# SYNTH_ARGS = -noabc (flow/config.mk) skips Yosys's generic ABC pass. With
# the pass, the netlist had 91,607 cells against 91,416 and setup on the
# global route was 44 ps worse before repair; about 10,000 BUFx2
# come from the technology mapping either way (run record "Route causes at
# global route"). The reason stands here because config.mk is an input of
# the route's content stamp.
synth:
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(PYTHON3) $(THURSO_ROOT)/flow/scripts/outline.py \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --out $(FLOW_OBJECTS)/outline.mk

# Floorplan, rerun when a hook or the outline has changed
floorplan: synth
	@if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
	    [ -n "$$(find $(FLOORPLAN_HOOKS) $(FLOW_OBJECTS)/outline.mk -newer $(FLOW_RESULTS)/2_1_floorplan.odb)" ]; then \
	  $(ORFS) clean_floorplan clean_place; fi
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' floorplan

# Global and detailed placement, with the scan chains stitched in between
place: floorplan
	@if [ -f $(FLOW_RESULTS)/3_3_place_gp.odb ] && \
	    [ -n "$$(find $(PLACE_HOOKS) -newer $(FLOW_RESULTS)/3_3_place_gp.odb)" ]; then \
	  $(ORFS) clean_place; fi
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' place

# Clock tree and global route
# The tree uses LVT buffers only. Hold is repaired with 5 ps over the SDC's
# uncertainty, which the placement-based estimate leaves to routing. Both
# settings go here rather than in config.mk because the floorplan stage
# also calls the flow's repair with the hold margin.
# After the tree, the HB delay cells serve hold repair: the list names the
# platform's other fractional-drive cells (*xp*) by their first letters.
CTS_DONT_USE = $(filter-out *xp*_ASAP7*,$(FLOW_DONT_USE)) \
  A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
# The builder takes the clock gates' clock pins as macro sinks, which it
# groups by four within 168 um by default: on variant mesh one leaf buffer
# drove three gates up to 85 um from it, and their clock pins reached 63 ps
# at SS against 60. Groups of macro sinks are held within 30 um.
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_SETTINGS = DONT_USE_CELLS='$(CTS_DONT_USE)' \
  PRE_CTS_TCL=$(THURSO_ROOT)/flow/scripts/cts_setup.tcl \
  CTS_BUF_LIST='$(CTS_BUFFERS)' \
  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUFFERS)} -macro_clustering_max_diameter 30' \
  HOLD_SLACK_MARGIN=5 CTS_SNAPSHOTS=1
FLOW_SEED ?= base

# A variant's placement taken from another variant (FLOW_SEED)
cts-seed:
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(FLOW_REPORTS)
	cp $(FLOW_WORK)/results/asap7/thurso_rbu/$(FLOW_SEED)/3_place.odb \
	  $(FLOW_WORK)/results/asap7/thurso_rbu/$(FLOW_SEED)/3_place.sdc \
	  $(FLOW_WORK)/results/asap7/thurso_rbu/$(FLOW_SEED)/clock_period.txt \
	  $(FLOW_WORK)/results/asap7/thurso_rbu/$(FLOW_SEED)/1_2_yosys.v $(FLOW_RESULTS)/
	cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(FLOW_SEED)/outline.mk $(FLOW_OBJECTS)/

# A variant's placement taken from another variant (REGRID_SOURCE) with its
# power grid built again under the current grid settings
# (flow/scripts/regrid.tcl), e.g. THURSO_PDN_STACK_COLUMNS=1
REGRID_SOURCE ?= d50
CHANNEL_SETTING = $(shell sed -n 's/^export $(1) *= *//p' $(THURSO_ROOT)/flow/config.mk)
regrid:
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(FLOW_REPORTS)
	cp $(FLOW_WORK)/results/asap7/thurso_rbu/$(REGRID_SOURCE)/3_place.sdc \
	  $(FLOW_WORK)/results/asap7/thurso_rbu/$(REGRID_SOURCE)/clock_period.txt $(FLOW_RESULTS)/
	cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(REGRID_SOURCE)/outline.mk $(FLOW_OBJECTS)/
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) REGRID_SOURCE=$(FLOW_WORK)/results/asap7/thurso_rbu/$(REGRID_SOURCE) \
	  THURSO_POWER_CHANNEL_PITCH=$(call CHANNEL_SETTING,THURSO_POWER_CHANNEL_PITCH) \
	  THURSO_POWER_CHANNEL_FIRST_ROW=$(call CHANNEL_SETTING,THURSO_POWER_CHANNEL_FIRST_ROW) \
	  THURSO_POWER_CHANNEL_ROWS=$(call CHANNEL_SETTING,THURSO_POWER_CHANNEL_ROWS) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/3_6_regrid.log \
	  flow/scripts/regrid.tcl

# The stages run on the variant's own 3_place.odb, without remaking it.
cts:
	$(ORFS) $(CTS_SETTINGS) do-cts

# Global route leaves about 25 overflowing edges after 15 rounds, and no
# more rounds remove them. Each is a GCell edge of zero vertical capacity
# under an M9 strap, where the M2 to M9 via stacks take every track, with a
# cell pin inside it. Every pin has an access point, so the detailed router
# is left to reach them. The flow's repair after global route is replaced by
# a transition repair before it (pre_grt.tcl) and the final ECO. ASAP7 has
# no antenna rules or diodes, and the flow's antenna step after a congested
# route drops the routes that the parasitic estimate needs, so it is skipped.
# The resistance-aware route keeps long nets on the upper layers: WNS on the
# route went from -1,064 to -550 ps at SS before repair.
GRT_SETTINGS = GLOBAL_ROUTE_ARGS='-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose' \
  ENABLE_RESISTANCE_AWARE=1 \
  SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
  PRE_GLOBAL_ROUTE_TCL=$(THURSO_ROOT)/flow/scripts/pre_grt.tcl

grt:
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-grt

# The cell padding of detailed placement, for our own sessions that
# legalize (grt_repair.tcl, eco.tcl), from the design configuration
CELL_PAD_DETAIL := $(shell sed -n 's/^export CELL_PAD_IN_SITES_DETAIL_PLACEMENT *= *//p' $(THURSO_ROOT)/flow/config.mk)

# Repair on the global route's parasitics, from the saved route
STAMP = $(THURSO_ROOT)/flow/scripts/stamp.sh
GRT_REPAIR_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(THURSO_ROOT)/flow/scripts/grt_repair.tcl $(THURSO_ROOT)/constraints/func.sdc
grt-repair:
	@if $(STAMP) check $(FLOW_RESULTS)/grt_repair.stamp $(FLOW_RESULTS)/5_1_grt_repaired.odb $(GRT_REPAIR_INPUTS); then \
	  echo "grt-repair: 5_1_grt.odb is the repaired route of the same inputs"; else \
	if [ -f $(FLOW_RESULTS)/5_1_grt_unrepaired.odb ] && [ -f $(FLOW_RESULTS)/grt_repair.md5 ] && \
	   md5sum $(FLOW_RESULTS)/5_1_grt.odb | cmp -s - $(FLOW_RESULTS)/grt_repair.md5; then \
	  echo "grt-repair: 5_1_grt.odb is an earlier repair; starting again from 5_1_grt_unrepaired.odb"; \
	  cp $(FLOW_RESULTS)/5_1_grt_unrepaired.odb $(FLOW_RESULTS)/5_1_grt.odb; fi && \
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_unrepaired.odb && \
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) THURSO_SCAN_FREE=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(CELL_PAD_DETAIL) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/5_1_grt_repair.log \
	  flow/scripts/grt_repair.tcl && \
	cp $(FLOW_RESULTS)/5_1_grt_repaired.odb $(FLOW_RESULTS)/5_1_grt.odb && \
	md5sum $(FLOW_RESULTS)/5_1_grt.odb > $(FLOW_RESULTS)/grt_repair.md5 && \
	$(STAMP) write $(FLOW_RESULTS)/grt_repair.stamp $(GRT_REPAIR_INPUTS); fi

# Detailed routing, fill and GDS on the variant's own global route
# The router stops after its pass ROUTE_END_ITERATION (passes are counted
# from 0), whatever violations remain, and writes its marker report after
# every pass from the second on (5_route_drc.rpt-N.rpt). Each pass takes 45
# to 100 minutes on this design and the router needs about 45 GB, all but
# the whole machine (run records "Detailed route of variant pdn2" and
# "Padded placement and the first routed database"), so the route is set
# to end within a working session, and must run alone.
ROUTE_END_ITERATION ?= 1
ROUTE_SETTINGS = DETAILED_ROUTE_ARGS='-droute_end_iter $(ROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1'
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/route_settings.txt \
  $(THURSO_ROOT)/flow/config.mk
route-detail:
	@echo "$(ROUTE_SETTINGS)" > $(FLOW_RESULTS)/route_settings.txt
	@if $(STAMP) check $(FLOW_RESULTS)/route.stamp $(FLOW_RESULTS)/5_route.odb $(ROUTE_INPUTS); then \
	  echo "route-detail: 5_route.odb is up to date with its inputs"; else \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	$(STAMP) write $(FLOW_RESULTS)/route.stamp $(ROUTE_INPUTS); fi

# Fill, the flow's final report (extraction, timing, drop) and GDS on the
# detailed route
FINISH_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
  $(THURSO_ROOT)/flow/config.mk $(THURSO_ROOT)/flow/scripts/pre_final_report.tcl
# route-finish does not run route-detail: called without the route's own
# ROUTE_END_ITERATION it would find the route's settings changed and start a
# whole new route (seen on variant t3: the default of 1 started one over a
# finished route). It needs the route's 5_route.odb; make route runs both.
route-finish:
	@test -f $(FLOW_RESULTS)/5_route.odb || { echo "route-finish: $(FLOW_RESULTS)/5_route.odb is missing (make route-detail)"; exit 1; }
	@if $(STAMP) check $(FLOW_RESULTS)/finish.stamp $(FLOW_RESULTS)/6_final.gds $(FINISH_INPUTS); then \
	  echo "route-finish: 6_final.gds is up to date with its inputs"; else \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-finish do-gds && \
	$(STAMP) write $(FLOW_RESULTS)/finish.stamp $(FINISH_INPUTS); fi

route:
	$(MAKE) --no-print-directory -f $(THURSO_ROOT)/flow/flow.mk route-detail
	$(MAKE) --no-print-directory -f $(THURSO_ROOT)/flow/flow.mk route-finish

# Timing ECO on a routed variant (ECO_SOURCE_VARIANT), written as the
# FLOW_VARIANT's 6_1_fill.odb, then the flow's final report and GDS on it.
# Both of its sessions time the routed database on sign-off's extraction of
# it (signoff run --only parasitics into ECO_PARASITICS' folder), and repair
# mode shift and then mode func (flow/scripts/eco.tcl). ECO_EXTRA_SDC is read
# after each mode's constraints (revision B0: constraints/b0.sdc).
ECO_SOURCE_VARIANT ?= base
# The ECO's detailed route stops after this pass too (see ROUTE_END_ITERATION)
ECO_ROUTE_END_ITERATION ?= 2
ECO_HOLD_MARGIN ?= 5
# repair_design's transition margin in percent (flow/scripts/eco.tcl)
ECO_SLEW_MARGIN ?= 15
ECO_SETUP_MARGIN ?= 8
ECO_EXTRA_SDC ?=
# 1 keeps every flop, latch, clock gate, macro and clock tree cell (revision B0)
ECO_FROZEN ?= 0
# full: the resizer's every move and an incremental route of the changed
# nets; vt: swaps between Vt flavors of the same footprint only, no route
ECO_MOVES ?= full
# How stage func repairs transitions (repair or targeted; flow/scripts/eco.tcl)
ECO_SLEW_MODE ?= repair
# A detailed router's marker report whose nets are routed again by the ECO
ECO_MARKER_REPORT ?=
# 1 holds every unchanged net as a special net in the ECO's detailed route;
# 0 leaves them regular, as the router's initial routing, which it may move
# from its pass 3 on (flow/scripts/eco_route.tcl). On a0s the router read
# about 7,000 markers in its own reloaded wires that sign-off does not count
# (run record "Further router passes on a routed database"), so 0 is off
# by default.
ECO_ROUTE_HOLD ?= 1
# With ECO_SLEW_MODE=targeted, clock buffers whose net has a load over this
# (ps) are moved toward their loads (flow/scripts/eco.tcl)
ECO_CLOCK_SLEW_LIMIT ?= 60
ECO_SOURCE = $(FLOW_WORK)/results/asap7/thurso_rbu/$(ECO_SOURCE_VARIANT)
ECO_SIGNOFF = $(THURSO_ROOT)/build/signoff/eco-source-$(ECO_SOURCE_VARIANT)
ECO_PARASITICS = $(ECO_SIGNOFF)/parasitics
ECO_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/5_route.sdc \
  $(THURSO_ROOT)/flow/scripts/eco.tcl $(THURSO_ROOT)/flow/scripts/eco_route.tcl $(THURSO_ROOT)/constraints/func.sdc $(THURSO_ROOT)/constraints/shift.sdc \
  $(addprefix $(THURSO_ROOT)/,$(ECO_EXTRA_SDC)) $(ECO_MARKER_REPORT) $(FLOW_RESULTS)/eco_settings.txt
ECO_ENV = ECO_SOURCE=$(ECO_SOURCE) ECO_PARASITICS=$(ECO_PARASITICS) FLOW_RESULTS=$(FLOW_RESULTS) THURSO_SCAN_FREE=1 \
  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_EXTRA_SDC='$(ECO_EXTRA_SDC)' \
  ECO_FROZEN=$(ECO_FROZEN) ECO_MOVES=$(ECO_MOVES) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(CELL_PAD_DETAIL) \
  ECO_SLEW_MODE=$(ECO_SLEW_MODE) ECO_MARKER_REPORT=$(ECO_MARKER_REPORT) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT)
eco:
	@test "$(ECO_SOURCE_VARIANT)" != "$(FLOW_VARIANT)" || { echo "eco: FLOW_VARIANT must differ from ECO_SOURCE_VARIANT"; exit 1; }
	@mkdir -p $(FLOW_RESULTS) && echo "ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_EXTRA_SDC=$(ECO_EXTRA_SDC) ECO_FROZEN=$(ECO_FROZEN) ECO_MOVES=$(ECO_MOVES) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_MODE=$(ECO_SLEW_MODE) ECO_MARKER_REPORT=$(ECO_MARKER_REPORT) ECO_ROUTE_HOLD=$(ECO_ROUTE_HOLD) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT)" > $(FLOW_RESULTS)/eco_settings.txt
	@if $(STAMP) check $(FLOW_RESULTS)/eco.stamp $(FLOW_RESULTS)/6_final.gds $(ECO_INPUTS); then \
	  echo "eco: 6_final.gds is up to date with its inputs"; else \
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(FLOW_REPORTS) && \
	if $(STAMP) check $(ECO_SIGNOFF)/parasitics.stamp $(ECO_PARASITICS)/SS.spef $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.gds; then \
	  echo "eco: sign-off's parasitics of $(ECO_SOURCE_VARIANT) are up to date"; else \
	  cd $(THURSO_ROOT) && signoff run signoff/thurso_rbu.toml -D variant=$(ECO_SOURCE_VARIANT) --only parasitics \
	    -j $(FLOW_CORES) --out $(ECO_SIGNOFF) && \
	  test -f $(ECO_PARASITICS)/SS.spef && test -f $(ECO_PARASITICS)/FF.spef && \
	  $(STAMP) write $(ECO_SIGNOFF)/parasitics.stamp $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.gds; fi && \
	cp $(ECO_SOURCE)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc && \
	cp $(ECO_SOURCE)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	cp $(ECO_SOURCE)/clock_period.txt $(ECO_SOURCE)/1_2_yosys.v $(FLOW_RESULTS)/ && \
	cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(ECO_SOURCE_VARIANT)/outline.mk $(FLOW_OBJECTS)/ && \
	cd $(THURSO_ROOT) && $(ECO_ENV) ECO_STAGE=shift \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/6_0_eco_shift.log \
	  flow/scripts/eco.tcl && \
	$(ECO_ENV) ECO_STAGE=func \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/6_0_eco_func.log \
	  flow/scripts/eco.tcl && \
	if [ "$(ECO_MOVES)" = vt ]; then \
	  openroad -python -exit flow/scripts/eco_apply_swaps.py -- $(ECO_SOURCE)/6_final.odb \
	    $(FLOW_RESULTS)/eco_swaps_func.txt $(FLOW_RESULTS)/6_1_fill.odb > $(FLOW_LOGS)/6_0_eco_apply.log 2>&1 || \
	    { tail -5 $(FLOW_LOGS)/6_0_eco_apply.log; exit 1; }; tail -1 $(FLOW_LOGS)/6_0_eco_apply.log; else \
	  FLOW_RESULTS=$(FLOW_RESULTS) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_HOLD=$(ECO_ROUTE_HOLD) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/6_0_eco_route.log \
	  flow/scripts/eco_route.tcl; fi && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-6_final.sdc do-6_report && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-gds && \
	$(STAMP) write $(FLOW_RESULTS)/eco.stamp $(ECO_INPUTS); fi

# Further passes of the detailed router on a routed variant
# (ROUTE_SOURCE_VARIANT), written as FLOW_VARIANT: its fill is taken out,
# every net keeps its wire as the router's initial routing, and the router
# goes on against the markers that the source's route left, up to pass
# ROUTE_MORE_END_ITERATION (counted from 0; it stops at zero markers), with
# its marker report after every pass (eco_route_drc.rpt-N.rpt). Then fill,
# the flow's final report and GDS. No cell changes. On variant a0s its pass
# 0 read 7,238 markers (158 when that route stopped), and the run was
# stopped (run record "Further router passes on a routed database").
ROUTE_SOURCE_VARIANT ?= a0s
ROUTE_MORE_END_ITERATION ?= 20
ROUTE_MORE_SOURCE = $(FLOW_WORK)/results/asap7/thurso_rbu/$(ROUTE_SOURCE_VARIANT)
ROUTE_MORE_INPUTS = $(ROUTE_MORE_SOURCE)/6_final.odb $(ROUTE_MORE_SOURCE)/5_route.sdc \
  $(THURSO_ROOT)/flow/scripts/route_more.tcl $(THURSO_ROOT)/flow/scripts/eco_route.tcl $(FLOW_RESULTS)/route_more_settings.txt
route-more:
	@test "$(ROUTE_SOURCE_VARIANT)" != "$(FLOW_VARIANT)" || { echo "route-more: FLOW_VARIANT must differ from ROUTE_SOURCE_VARIANT"; exit 1; }
	@mkdir -p $(FLOW_RESULTS) && echo "ROUTE_SOURCE_VARIANT=$(ROUTE_SOURCE_VARIANT) ROUTE_MORE_END_ITERATION=$(ROUTE_MORE_END_ITERATION)" > $(FLOW_RESULTS)/route_more_settings.txt
	@if $(STAMP) check $(FLOW_RESULTS)/route_more.stamp $(FLOW_RESULTS)/6_final.gds $(ROUTE_MORE_INPUTS); then \
	  echo "route-more: 6_final.gds is up to date with its inputs"; else \
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(FLOW_REPORTS) && \
	cp $(ROUTE_MORE_SOURCE)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc && \
	cp $(ROUTE_MORE_SOURCE)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	cp $(ROUTE_MORE_SOURCE)/clock_period.txt $(ROUTE_MORE_SOURCE)/1_2_yosys.v $(FLOW_RESULTS)/ && \
	cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(ROUTE_SOURCE_VARIANT)/outline.mk $(FLOW_OBJECTS)/ && \
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) ROUTE_SOURCE=$(ROUTE_MORE_SOURCE) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/5_4_route_more_input.log \
	  flow/scripts/route_more.tcl && \
	FLOW_RESULTS=$(FLOW_RESULTS) ECO_ROUTE_HOLD=0 ECO_ROUTE_END_ITERATION=$(ROUTE_MORE_END_ITERATION) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/5_4_route_more.log \
	  flow/scripts/eco_route.tcl && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-6_final.sdc do-6_report && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-gds && \
	$(STAMP) write $(FLOW_RESULTS)/route_more.stamp $(ROUTE_MORE_INPUTS); fi

# The router's last markers on a routed variant (MARKER_SOURCE_VARIANT),
# routed again as FLOW_VARIANT: the signal nets named in the marker report
# (MARKER_REPORT, the route's 5_route_drc.rpt; a Vt-swap ECO keeps its
# source's wires, so its source route's report serves) lose their wires and
# keep their guides (flow/scripts/marker_route.tcl); flow/scripts/eco_route.tcl
# routes them with every other net held, up to pass
# MARKER_ROUTE_END_ITERATION (it stops at zero). MARKER_ROUTE_NEAR=1 leaves
# the nets near them regular instead, which the router may move: on variant
# a0t's 5 marker nets that left 1,637 nets regular, and the router read 679
# markers after its pass 0 and 656 after pass 4, nearly all between
# unchanged nets, so it is off (run record "Detailed route of variant t3"). Then fill, the flow's final
# report and GDS. With MARKER_RESIZE (a list of "instance master" lines) the
# cells it names are resized first and their nets routed again too
# (flow/scripts/resize_cells.tcl); without it no cell changes. A report with
# no marker and no MARKER_RESIZE leave the source's database as it is, copied
# as FLOW_VARIANT.
MARKER_SOURCE_VARIANT ?= a0t
MARKER_REPORT ?=
MARKER_ROUTE_END_ITERATION ?= 10
MARKER_ROUTE_NEAR ?= 0
MARKER_SOURCE = $(FLOW_WORK)/results/asap7/thurso_rbu/$(MARKER_SOURCE_VARIANT)
MARKER_RESIZE ?=
MARKER_INPUTS = $(MARKER_SOURCE)/6_final.odb $(MARKER_SOURCE)/5_route.sdc $(MARKER_REPORT) $(MARKER_RESIZE) \
  $(THURSO_ROOT)/flow/scripts/marker_route.tcl $(if $(MARKER_RESIZE),$(THURSO_ROOT)/flow/scripts/resize_cells.tcl) $(THURSO_ROOT)/flow/scripts/eco_route.tcl $(FLOW_RESULTS)/marker_route_settings.txt
marker-route:
	@test "$(MARKER_SOURCE_VARIANT)" != "$(FLOW_VARIANT)" || { echo "marker-route: FLOW_VARIANT must differ from MARKER_SOURCE_VARIANT"; exit 1; }
	@test -f "$(MARKER_REPORT)" || { echo "marker-route: MARKER_REPORT '$(MARKER_REPORT)' is missing"; exit 1; }
	@mkdir -p $(FLOW_RESULTS) && echo "MARKER_SOURCE_VARIANT=$(MARKER_SOURCE_VARIANT) MARKER_REPORT=$(MARKER_REPORT) MARKER_RESIZE=$(MARKER_RESIZE) MARKER_ROUTE_END_ITERATION=$(MARKER_ROUTE_END_ITERATION) MARKER_ROUTE_NEAR=$(MARKER_ROUTE_NEAR)" > $(FLOW_RESULTS)/marker_route_settings.txt
	@if $(STAMP) check $(FLOW_RESULTS)/marker_route.stamp $(FLOW_RESULTS)/6_final.gds $(MARKER_INPUTS); then \
	  echo "marker-route: 6_final.gds is up to date with its inputs"; \
	elif [ -z "$(MARKER_RESIZE)" ] && ! grep -q "violation type:" "$(MARKER_REPORT)"; then \
	  echo "marker-route: $(MARKER_REPORT) lists no marker and no cell is resized: $(MARKER_SOURCE_VARIANT)'s database is taken as it is"; \
	  mkdir -p $(FLOW_RESULTS) $(FLOW_OBJECTS) && cp -a $(MARKER_SOURCE)/. $(FLOW_RESULTS)/ && \
	  cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(MARKER_SOURCE_VARIANT)/outline.mk $(FLOW_OBJECTS)/ && \
	  $(STAMP) write $(FLOW_RESULTS)/marker_route.stamp $(MARKER_INPUTS); else \
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(FLOW_REPORTS) && \
	cp $(MARKER_SOURCE)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc && \
	cp $(MARKER_SOURCE)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	cp $(MARKER_SOURCE)/clock_period.txt $(MARKER_SOURCE)/1_2_yosys.v $(FLOW_RESULTS)/ && \
	cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(MARKER_SOURCE_VARIANT)/outline.mk $(FLOW_OBJECTS)/ && \
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) MARKER_SOURCE=$(MARKER_SOURCE) MARKER_REPORT=$(MARKER_REPORT) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/5_5_marker_route_input.log \
	  flow/scripts/marker_route.tcl && \
	if [ -n "$(MARKER_RESIZE)" ]; then FLOW_RESULTS=$(FLOW_RESULTS) RESIZE_LIST=$(MARKER_RESIZE) \
	  CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(CELL_PAD_DETAIL) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/5_5_resize.log \
	  flow/scripts/resize_cells.tcl; fi && \
	FLOW_RESULTS=$(FLOW_RESULTS) ECO_ROUTE_HOLD=1 ECO_ROUTE_NEAR=$(MARKER_ROUTE_NEAR) ECO_ROUTE_END_ITERATION=$(MARKER_ROUTE_END_ITERATION) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/5_5_marker_route.log \
	  flow/scripts/eco_route.tcl && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-6_final.sdc do-6_report && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-gds && \
	$(STAMP) write $(FLOW_RESULTS)/marker_route.stamp $(MARKER_INPUTS); fi

# Vt swaps in place on a routed variant (VT_SOURCE_VARIANT), written as
# FLOW_VARIANT: each line of VT_SWAPS ("instance master", # starts a
# comment) gives a cell another flavor of the same size and pin shapes, so
# every wire stays as it is (flow/scripts/eco_apply_swaps.py refuses any
# other swap and any lost wire); then the flow's final report and GDS. A0
# uses it for clock tree buffers whose loads are over the 60 ps clock
# transition limit, which A0's Vt ECO leaves alone, and a few data drivers
# (eco/a0_vt_swaps.txt; run record "Release run of the repaired RTL").
VT_SOURCE_VARIANT ?= a0
VT_SWAPS ?=
VT_SOURCE = $(FLOW_WORK)/results/asap7/thurso_rbu/$(VT_SOURCE_VARIANT)
VT_INPUTS = $(VT_SOURCE)/6_1_fill.odb $(VT_SOURCE)/5_route.sdc $(VT_SWAPS) $(THURSO_ROOT)/flow/scripts/eco_apply_swaps.py
vt-swap:
	@test "$(VT_SOURCE_VARIANT)" != "$(FLOW_VARIANT)" || { echo "vt-swap: FLOW_VARIANT must differ from VT_SOURCE_VARIANT"; exit 1; }
	@test -f "$(VT_SWAPS)" || { echo "vt-swap: VT_SWAPS '$(VT_SWAPS)' is missing"; exit 1; }
	@if $(STAMP) check $(FLOW_RESULTS)/vt_swap.stamp $(FLOW_RESULTS)/6_final.gds $(VT_INPUTS); then \
	  echo "vt-swap: 6_final.gds is up to date with its inputs"; else \
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(FLOW_REPORTS) && \
	cp $(VT_SOURCE)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc && \
	cp $(VT_SOURCE)/6_1_fill.sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	cp $(VT_SOURCE)/clock_period.txt $(VT_SOURCE)/1_2_yosys.v $(FLOW_RESULTS)/ && \
	cp $(FLOW_WORK)/objects/asap7/thurso_rbu/$(VT_SOURCE_VARIANT)/outline.mk $(FLOW_OBJECTS)/ && \
	cd $(THURSO_ROOT) && openroad -python -exit flow/scripts/eco_apply_swaps.py -- $(VT_SOURCE)/6_1_fill.odb \
	  $(VT_SWAPS) $(FLOW_RESULTS)/6_1_fill.odb > $(FLOW_LOGS)/6_0_vt_swap.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/6_0_vt_swap.log; exit 1; }; tail -1 $(FLOW_LOGS)/6_0_vt_swap.log && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-6_final.sdc do-6_report && \
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) do-gds && \
	$(STAMP) write $(FLOW_RESULTS)/vt_swap.stamp $(VT_INPUTS); fi

# The clock tree and the global route, remade by the flow's own rules when
# their inputs are newer (make signoff times them one by one)
flow-cts: place
	$(ORFS) $(CTS_SETTINGS) cts

flow-grt: flow-cts
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) grt

# Every stage from the placement to GDS: the flow's stages are remade when
# their inputs are newer, our repair and route stages when their inputs'
# content differs from their stamps
final: place
	$(ORFS) $(CTS_SETTINGS) $(GRT_SETTINGS) grt
	$(MAKE) -f $(THURSO_ROOT)/flow/flow.mk grt-repair route

# Clock tree, transition and timing figures of a stage (CTS_STAGE: 4_cts or 5_1_grt)
CTS_STAGE ?= 4_cts
cts-timing:
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) CTS_STAGE=$(CTS_STAGE) \
	  TIMING_OUT=$(FLOW_REPORTS)/$(CTS_STAGE)_clock.rpt \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/$(CTS_STAGE)_clock.log \
	  $(THURSO_ROOT)/flow/scripts/cts_report.tcl
	cat $(FLOW_REPORTS)/$(CTS_STAGE)_clock.rpt

# Checks on the placed design: the tools' own reports, sign-off's early run
# and our floorplan and scan targets
flow-checks:
	for mode in func shift; do \
	  cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) SDC_MODE=$$mode \
	    openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/ci_checks_$$mode.log \
	    $(THURSO_ROOT)/flow/scripts/ci_checks.tcl || exit 1; \
	done
	cd $(THURSO_ROOT) && signoff run signoff/thurso_rbu.toml --early $(FLOW_RESULTS)/3_place.odb
	cd $(THURSO_ROOT) && $(PYTHON3) scripts/check_floorplan.py --results $(FLOW_RESULTS) --objects $(FLOW_OBJECTS)
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_OBJECTS=$(FLOW_OBJECTS) \
	  $(PYTHON3) -m unittest tests/test_check_floorplan.py tests/test_ci_checks.py tests/test_check_frozen_cells.py tests/test_eco_apply_swaps.py

# Worst placed paths by unit, and a picture of the placed layout
placed-timing:
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) TIMING_OUT=$(FLOW_REPORTS)/placed_timing.rpt \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(FLOW_LOGS)/placed_timing.log \
	  $(THURSO_ROOT)/flow/scripts/placed_timing.tcl
	head -60 $(FLOW_REPORTS)/placed_timing.rpt

# Where each unit's registers were placed (SPREAD_STAGE)
SPREAD_STAGE ?= 3_place
unit-spread:
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) SPREAD_STAGE=$(SPREAD_STAGE) \
	  SPREAD_OUT=$(FLOW_REPORTS)/$(SPREAD_STAGE)_unit_spread.rpt \
	  openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/$(SPREAD_STAGE)_unit_spread.log \
	  flow/scripts/unit_spread.tcl
	cat $(FLOW_REPORTS)/$(SPREAD_STAGE)_unit_spread.rpt

# Local cell utilization and signal pin density in bins of DENSITY_BIN um
# (default 5.4, twenty rows), with the densest bins and their nearest macro
DENSITY_STAGE ?= 5_1_grt
DENSITY_BIN ?= 5.4
density-map:
	cd $(THURSO_ROOT) && openroad -python -exit flow/scripts/density_map.py -- \
	  $(FLOW_RESULTS)/$(DENSITY_STAGE).odb $(DENSITY_BIN) $(FLOW_REPORTS)/$(DENSITY_STAGE)_density.rpt \
	  > $(FLOW_LOGS)/$(DENSITY_STAGE)_density.log 2>&1
	head -50 $(FLOW_REPORTS)/$(DENSITY_STAGE)_density.rpt

IMAGE_STAGE ?= 3_place
placed-image:
	printf 'read_db $(FLOW_RESULTS)/$(IMAGE_STAGE).odb\nwrite_def $(FLOW_OBJECTS)/$(IMAGE_STAGE).def\n' > $(FLOW_OBJECTS)/write_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_OBJECTS)/write_def.tcl
	$(PYTHON_EXE) $(THURSO_ROOT)/flow/scripts/layout_image.py $(FLOW_OBJECTS)/$(IMAGE_STAGE).def $(FLOW_REPORTS)/$(IMAGE_STAGE).png

# CI: a clean build in its own variant, then the checks. The stage reports
# are left out to save about a minute.
ci-flow:
	rm -rf $(FLOW_WORK)/results/asap7/thurso_rbu/ci $(FLOW_WORK)/logs/asap7/thurso_rbu/ci \
	  $(FLOW_WORK)/objects/asap7/thurso_rbu/ci $(FLOW_WORK)/reports/asap7/thurso_rbu/ci
	$(MAKE) -f $(THURSO_ROOT)/flow/flow.mk FLOW_VARIANT=ci FLOW_EXTRA=SKIP_REPORT_METRICS=1 place flow-checks

# Bump feed points for sign-off's static drop, from the floorplan's grid
bumps:
	cd $(THURSO_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) BUMP_OUT=signoff/thurso_rbu.bumps.toml \
	  openroad -no_init -no_splash -exit -log $(FLOW_LOGS)/bumps.log flow/scripts/bump_sources.tcl
