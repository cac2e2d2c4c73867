SHELL = /bin/bash
LEVEL ?= scatter_tile
REVISION ?= base
THREADS ?= 4

RESULTS = build/$(LEVEL)/$(REVISION)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Cells that the router cannot reach well, scan and clock-gate cells, and the flop without a scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

include flow/$(LEVEL).mk

# kit views
# Logic cells in LVT and RVT at the slow corner, with the macros' views last. Layout also reads the
# views of the lower levels.
VT = L R
CELL_GROUPS = AO INVBUF OA SIMPLE SEQ
KIT_LIBS = $(foreach vt,$(VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_FILES = $(KIT_LIBS) $(VIEW_LIBS)
LEF_FILES = $(KIT_LEFS) $(VIEW_LEFS)

SDC_FUNC = constraints/$(LEVEL)/func.sdc
SDC_SHIFT = constraints/$(LEVEL)/shift.sdc

export LEVEL REVISION THREADS TOP RESULTS PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE_CELLS SDC_FUNC SDC_SHIFT
export FLOW_DIR = flow
export LEVEL_SETTINGS = flow/$(LEVEL).tcl

.PHONY: synth floorplan pdn place views picture congestion checks equivalence ci clean
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk

synth: $(RESULTS)/synth/netlist.v
floorplan: $(RESULTS)/floorplan/floorplan.odb
pdn: $(RESULTS)/pdn/pdn.odb
place: $(RESULTS)/place/place.odb
views: $(RESULTS)/views/$(TOP).lef

$(RESULTS)/synth/netlist.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of $(TOP) into $@"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_LIBS="$(KIT_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(SYNTHESIS) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Each layout stage reads the database of the stage before and writes its own, with a DEF beside it.
$(RESULTS)/floorplan/floorplan.odb: $(RESULTS)/synth/netlist.v $(VIEW_LEFS) $(VIEW_LIBS) flow/floorplan.tcl flow/scan_swap.tcl flow/load.tcl $(LEVEL_SETTINGS)
$(RESULTS)/pdn/pdn.odb: $(RESULTS)/floorplan/floorplan.odb flow/pdn.tcl
$(RESULTS)/place/place.odb: $(RESULTS)/pdn/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(SDC_FUNC)
# The kit's typical and fast views have the names of the slow ones with TT and FF for SS.
$(RESULTS)/views/$(TOP).lef: $(RESULTS)/place/place.odb flow/views.tcl
	@mkdir -p $(@D)
	@for corner in slow:SS typical:TT fast:FF; do \
	  LIB_FILES="$(subst _SS_,_$${corner#*:}_,$(LIB_FILES))" VIEW_CORNER=$${corner%:*} \
	  $(LAYOUT) flow/views.tcl > $(@D)/views_$${corner%:*}.log 2>&1 || exit 1; \
	done
$(RESULTS)/%.odb:
	@mkdir -p $(@D)
	$(LAYOUT) flow/$(notdir $*).tcl 2>&1 | tee $(@D)/$(notdir $*).log; test $${PIPESTATUS[0]} -eq 0

# a picture of the placed design, drawn by OpenROAD from the DEF
picture: $(RESULTS)/place/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(RESULTS)/place/picture.log 2>&1

# a trial global route of the placed design, for congestion
congestion: $(RESULTS)/place/place.odb
	$(LAYOUT) flow/congestion.tcl 2>&1 | tee $(RESULTS)/place/congestion.log; test $${PIPESTATUS[0]} -eq 0

# own checks on the placed design
checks: $(RESULTS)/place/place.odb
	@status=0; for check in utilization vt_mix floorplan_targets; do \
	  CHECK_DB=$< $(LAYOUT) scripts/$$check.tcl > $(RESULTS)/place/check_$$check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|utilization|vt mix|scan)' $(RESULTS)/place/check_$$check.log; \
	done; exit $$status

# one check on any saved stage, as in make check-utilization CHECK_DB=build/scatter_tile/base/floorplan/floorplan.odb
CHECK_DB ?= $(RESULTS)/place/place.odb
check-%:
	CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/$*.tcl

# what CI runs on every landing: the model's checks, the sign-off command's function checks at every level,
# the tile through placement with its own checks and its equivalence, and every level's early sign-off
ci:
	scripts/ci.sh

clean:
	rm -rf $(RESULTS)
