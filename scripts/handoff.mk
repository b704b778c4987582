# Hand-off views of one stage's database, included by the top Makefile
# make handoff [FLOW_RESULTS=<results folder>] [STAGE=6_final] [HANDOFF_OUT=build/handoff]

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_RESULTS    ?= $(HANDOFF_ROOT)/build/flow/results/asap7/thurso_rbu/base
STAGE           ?= 6_final
HANDOFF_OUT     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
FLOW_HOME       ?= /opt/orfs/flow
PYTHON3         ?= python3

# Before routing, HANDOFF_ESTIMATE=1 lets the timing views and SDCs rest on
# placement estimates. The SPEF and the GDS still fail there.
HANDOFF_ESTIMATE ?= 0

HANDOFF_DB      = $(abspath $(FLOW_RESULTS))/$(STAGE).odb
HANDOFF_GDS     = $(abspath $(FLOW_RESULTS))/$(STAGE).gds
HANDOFF_DIR     = $(abspath $(HANDOFF_OUT))
HANDOFF_LOGS    = $(HANDOFF_DIR)/logs
HANDOFF_SPEF    = $(HANDOFF_DIR)/thurso_rbu.spef
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = ss ff
HANDOFF_LIBS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(mode)-$(corner)))
HANDOFF_SDCS    = $(addprefix handoff-sdc-,$(HANDOFF_MODES))
HANDOFF_PARASITICS = $(if $(filter 1,$(HANDOFF_ESTIMATE)),,handoff-spef)

# Constraints read after each mode's own (revision B0: constraints/b0.sdc)
HANDOFF_EXTRA_SDC ?=
# The line that each view carries: its database and the commit of the scripts,
# taken once when make starts (taken at each step, later views named the
# tree dirty when a file was edited while the views were written)
HANDOFF_COMMIT := $(shell git -C $(HANDOFF_ROOT) describe --always --dirty)
HANDOFF_SOURCE := database $(HANDOFF_DB) (md5 $(shell test -f $(HANDOFF_DB) && md5sum < $(HANDOFF_DB) | cut -c1-32)), \
  commit $(HANDOFF_COMMIT)

HANDOFF_SESSION = cd $(HANDOFF_ROOT) && HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_ESTIMATE=$(HANDOFF_ESTIMATE) FLOW_HOME=$(FLOW_HOME) HANDOFF_EXTRA_SDC='$(HANDOFF_EXTRA_SDC)' \
  HANDOFF_SOURCE='$(HANDOFF_SOURCE)'
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-dir handoff-gds handoff-lef handoff-netlist handoff-scan handoff-spef \
  handoff-lib handoff-sdc $(HANDOFF_LIBS) $(HANDOFF_SDCS)

handoff: handoff-gds handoff-lef handoff-netlist handoff-scan handoff-spef handoff-lib handoff-sdc
	rm -f $(HANDOFF_DIR)/MANIFEST
	cd $(HANDOFF_DIR) && { \
	  echo "database $(HANDOFF_DB)"; \
	  echo "database md5 $$(md5sum < $(HANDOFF_DB) | cut -c1-32)"; \
	  echo "commit $(HANDOFF_COMMIT)"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; md5sum thurso_rbu*; } > MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST

handoff-dir:
	mkdir -p $(HANDOFF_LOGS)

handoff-gds: handoff-dir
	rm -f $(HANDOFF_DIR)/thurso_rbu.gds
	@test -f $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) does not exist: the GDS comes only with the final stage"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/thurso_rbu.gds

handoff-lef: handoff-dir
	rm -f $(HANDOFF_DIR)/thurso_rbu.lef
	$(HANDOFF_SESSION) HANDOFF_LEF=$(HANDOFF_DIR)/thurso_rbu.lef \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/lef.log scripts/handoff_lef.tcl

handoff-netlist: handoff-dir
	rm -f $(HANDOFF_DIR)/thurso_rbu.v $(HANDOFF_DIR)/thurso_rbu_physical.v
	$(HANDOFF_SESSION) HANDOFF_NETLIST=$(HANDOFF_DIR)/thurso_rbu.v \
	  HANDOFF_NETLIST_PHYSICAL=$(HANDOFF_DIR)/thurso_rbu_physical.v \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/netlist.log scripts/handoff_netlist.tcl

# Chain lengths and polarities, which change with every build
handoff-scan: handoff-netlist
	rm -f $(HANDOFF_DIR)/thurso_rbu_scan_chains.txt
	cd $(HANDOFF_ROOT) && FLOW_HOME=$(FLOW_HOME) $(PYTHON3) scripts/handoff_scan.py \
	  --netlist $(HANDOFF_DIR)/thurso_rbu.v --out $(HANDOFF_DIR)/thurso_rbu_scan_chains.txt \
	  --source '$(HANDOFF_SOURCE)'

handoff-spef: handoff-dir
	rm -f $(HANDOFF_SPEF)
	$(HANDOFF_SESSION) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/spef.log scripts/handoff_spef.tcl
	sed -i '1i // Source: $(HANDOFF_SOURCE)' $(HANDOFF_SPEF)

# Liberty views, one session for each mode and corner
handoff-lib: $(HANDOFF_LIBS)

$(HANDOFF_LIBS): handoff-lib-%: $(HANDOFF_PARASITICS) handoff-dir
	rm -f $(HANDOFF_DIR)/thurso_rbu_$(subst -,_,$*).lib $(HANDOFF_DIR)/thurso_rbu_$(subst -,_,$*)_clocks.txt
	$(HANDOFF_SESSION) HANDOFF_MODE=$(word 1,$(subst -, ,$*)) HANDOFF_CORNER=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/thurso_rbu_$(subst -,_,$*).lib \
	  HANDOFF_CLOCKS=$(HANDOFF_DIR)/thurso_rbu_$(subst -,_,$*)_clocks.txt \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/lib_$(subst -,_,$*).log scripts/handoff_lib.tcl

# Constraints of each mode, with the driving cells, as the block is timed
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_SDCS): handoff-sdc-%: $(HANDOFF_PARASITICS) handoff-dir
	rm -f $(HANDOFF_DIR)/thurso_rbu_$*.sdc
	$(HANDOFF_SESSION) HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_DIR)/thurso_rbu_$*.sdc \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log scripts/handoff_sdc.tcl

# Both revisions from their signed-off databases, each in a folder of its
# own with the equivalence proof of its netlist (sign-off's equiv check of
# the recorded run, when it is there)
A0_VARIANT ?= a0
B0_VARIANT ?= b0
# Sign-off run folders whose equiv check gives each revision's proof
A0_SIGNOFF_OUT ?= $(HANDOFF_ROOT)/build/signoff/a0
B0_SIGNOFF_OUT ?= $(HANDOFF_ROOT)/build/signoff/b0
HANDOFF_VARIANTS_ROOT = $(HANDOFF_ROOT)/build/flow/results/asap7/thurso_rbu

.PHONY: handoff-a0 handoff-b0 handoff-revisions
handoff-revisions: handoff-a0 handoff-b0

handoff-a0:
	$(MAKE) --no-print-directory handoff FLOW_RESULTS=$(HANDOFF_VARIANTS_ROOT)/$(A0_VARIANT) \
	  HANDOFF_OUT=$(HANDOFF_ROOT)/build/handoff/a0 HANDOFF_EXTRA_SDC=
	$(MAKE) --no-print-directory handoff-equiv HANDOFF_OUT=$(HANDOFF_ROOT)/build/handoff/a0 \
	  HANDOFF_EQUIV=$(A0_SIGNOFF_OUT)

handoff-b0:
	$(MAKE) --no-print-directory handoff FLOW_RESULTS=$(HANDOFF_VARIANTS_ROOT)/$(B0_VARIANT) \
	  HANDOFF_OUT=$(HANDOFF_ROOT)/build/handoff/b0 HANDOFF_EXTRA_SDC=constraints/b0.sdc
	$(MAKE) --no-print-directory handoff-equiv HANDOFF_OUT=$(HANDOFF_ROOT)/build/handoff/b0 \
	  HANDOFF_EQUIV=$(B0_SIGNOFF_OUT)

# The equivalence proofs of a sign-off run (its report.json's equiv and rtl
# checks, and each check's list of points not proved), written beside the
# views; a run without them fails
HANDOFF_EQUIV ?=
handoff-equiv:
	@test -n "$(HANDOFF_EQUIV)" && test -f "$(HANDOFF_EQUIV)/report.json" || { echo "handoff: no sign-off report in '$(HANDOFF_EQUIV)'"; exit 1; }
	rm -rf $(HANDOFF_DIR)/equiv && mkdir -p $(HANDOFF_DIR)/equiv
	cd $(HANDOFF_ROOT) && $(PYTHON3) scripts/handoff_equiv.py $(HANDOFF_EQUIV) $(HANDOFF_DIR)/equiv
