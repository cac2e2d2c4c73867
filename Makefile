SHELL = /bin/bash
LEVEL ?= scatter_tile
REVISION ?= base
THREADS ?= 4

RESULTS = build/$(LEVEL)/$(REVISION)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Cells that the router cannot reach well, scan and clock-gate cells, and the flop without a scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* $(LATE_VT_CELLS)
LATE_VT_CELLS = $(if $(GRADE),*_ASAP7_75t_SL)

# ECO 1 changes the final revision's top by patches, which make applies to a copy of the RTL and the
# testbenches. Its top is built from that copy with the final revision's package, and takes the final
# point engine.
# ECO 2 patches ECO 1's copy in a folder of its own, and its top is laid out at 1.000 ns with the grade's
# partitions and settings.
# The low-power revision (lp) takes ECO 2's copy with a power patch of its own, and ECO 2's benches. Every
# level of it is laid out anew at 1.000 ns, as the grade's are.
# ECO 1 and ECO 2 were first made on the signed-off tops of the final revision and of the grade, by the edit
# scripts in eco/ (eco1.tcl, eco2.tcl) with flow/eco.tcl and flow/eco_metal.tcl; their tops are now laid out
# anew like any other, and those scripts run at commit dbc0c94.
ECO_NAME = $(if $(filter eco2 lp,$(REVISION)),$(REVISION),eco1)
ECO_SOURCES = build/$(ECO_NAME)/src
ECO_RTL_PATCH = eco/eco1_rtl.patch $(if $(filter eco2 lp,$(REVISION)),eco/eco2_rtl.patch) $(if $(filter lp,$(REVISION)),eco/lp_rtl.patch)
ECO_BENCH_PATCH = eco/eco1_bench.patch $(if $(filter eco2 lp,$(REVISION)),eco/eco2_bench.patch)
SOURCE_ROOT = $(if $(filter eco1 1ghz eco2 lp,$(REVISION)),$(ECO_SOURCES)/)
SOURCE_REVISION = $(if $(filter eco1 1ghz eco2 lp,$(REVISION)),final,$(REVISION))
PARTITION_REVISION = $(if $(filter 1ghz eco2,$(REVISION)),1ghz,$(if $(filter lp,$(REVISION)),lp,$(SOURCE_REVISION)))
TILE_REVISION = $(if $(filter 1ghz eco2,$(REVISION)),1ghz,$(if $(filter lp,$(REVISION)),lp,base))

# The 1.0 GHz grade (revision 1ghz) has ECO 1's function at every level, built anew with its own constraints.
# Its layout may also take SLVT cells, which synthesis and the first round of each repair leave out
# (LATE_VT_CELLS): a path gets them only where LVT and RVT can't close it. ECO 2 keeps the grade's views, and
# the low-power revision has the grade's constraints and Vt rule.
GRADE = $(filter 1ghz eco2 lp,$(REVISION))

include flow/$(LEVEL).mk

# kit views
# Logic cells in LVT and RVT at the slow corner, with the macros' views last. Layout also reads the
# views of the lower levels.
VT = L R $(if $(GRADE),SL)
CELL_GROUPS = AO INVBUF OA SIMPLE SEQ
KIT_LIBS = $(foreach vt,$(VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_FILES = $(KIT_LIBS) $(VIEW_LIBS)
LEF_FILES = $(KIT_LEFS) $(VIEW_LEFS)
# From the clock tree on, layout times the fast corner beside the slow one.
FAST_LIB_FILES = $(subst _SS_,_FF_,$(KIT_LIBS)) $(subst _slow.lib,_fast.lib,$(VIEW_LIBS))
# Power recovery also reports power at the typical corner.
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(KIT_LIBS)) $(subst _slow.lib,_typical.lib,$(VIEW_LIBS))
PYTHON_EXE ?= python3
KIT_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A later revision keeps the base revision's outline and pins, which its floorplan copies from the base's
# layout of the same level.
# The base clears it, since a partition's make called from a later revision's top inherits the top's.
ifneq ($(REVISION),base)
FROZEN_START = build/$(LEVEL)/base/final/final.def
else
FROZEN_START =
endif

SDC_FUNC = constraints/$(LEVEL)/func$(if $(GRADE),_1ghz).sdc
SDC_SHIFT = constraints/$(LEVEL)/shift.sdc

export FROZEN_START
export LEVEL REVISION THREADS TOP RESULTS PLATFORM_DIR LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES LEF_FILES DONT_USE_CELLS SDC_FUNC
export SDC_SHIFT
export LATE_VT_CELLS
export FLOW_DIR = flow
export LEVEL_SETTINGS = flow/$(LEVEL).tcl

# The low-power revision recovers power between routing and fill (flow/recover.tcl).
export FINAL_INPUT = $(RESULTS)/$(if $(filter lp,$(REVISION)),recover/recover,route/route).odb

.PHONY: synth floorplan pdn place cts route recover final views picture congestion checks equivalence ci clean eco-sources
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk

synth: $(RESULTS)/synth/netlist.v
floorplan: $(RESULTS)/floorplan/floorplan.odb
pdn: $(RESULTS)/pdn/pdn.odb
place: $(RESULTS)/place/place.odb
cts: $(RESULTS)/cts/cts.odb
route: $(RESULTS)/route/route.odb
recover: $(RESULTS)/recover/recover.odb
final: $(RESULTS)/final/final.gds
views: $(RESULTS)/views/$(TOP).lef

eco-sources: $(ECO_SOURCES)/rtl.applied $(ECO_SOURCES)/tb.applied

# The RTL and the benches are copied and patched apart, so that a change of the bench leaves the synthesis as
# it is.
$(ECO_SOURCES)/rtl.applied: $(ECO_RTL_PATCH) $(shell find rtl -type f)
	rm -rf $(ECO_SOURCES)/rtl
	mkdir -p $(ECO_SOURCES)
	cp -r rtl $(ECO_SOURCES)/
	for patch in $(ECO_RTL_PATCH); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done
	touch $@
	find $(ECO_SOURCES)/rtl -type f -exec touch -r $@ {} +

$(ECO_SOURCES)/tb.applied: $(ECO_BENCH_PATCH) $(shell find tb -type f)
	rm -rf $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r tb $(ECO_SOURCES)/
	for patch in $(ECO_BENCH_PATCH); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done
	touch $@
	find $(ECO_SOURCES)/tb -type f -exec touch -r $@ {} +

$(ECO_SOURCES)/rtl/%: $(ECO_SOURCES)/rtl.applied ;
$(ECO_SOURCES)/tb/%: $(ECO_SOURCES)/tb.applied ;

$(RESULTS)/synth/netlist.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of $(TOP) into $@"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_LIBS="$(KIT_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(SYNTHESIS) 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Each layout stage reads the database of the stage before and writes its own, with a DEF beside it.
$(RESULTS)/floorplan/floorplan.odb: $(RESULTS)/synth/netlist.v $(VIEW_LEFS) $(VIEW_LIBS) flow/floorplan.tcl flow/scan_swap.tcl flow/load.tcl $(LEVEL_SETTINGS) \
  $(FROZEN_START) flow/frozen_pins.tcl
$(RESULTS)/pdn/pdn.odb: $(RESULTS)/floorplan/floorplan.odb flow/pdn.tcl
$(RESULTS)/place/place.odb: $(RESULTS)/pdn/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl $(SDC_FUNC) \
  $(if $(GRADE),flow/spares.tcl)
$(RESULTS)/cts/cts.odb: $(RESULTS)/place/place.odb flow/cts.tcl flow/repair.tcl flow/corners.tcl flow/report.tcl $(SDC_SHIFT) $(LEVEL_SETTINGS) \
  $(if $(GRADE),flow/macro_clock.tcl) $(if $(or $(GRADE),$(filter bushlark_scu,$(LEVEL))),flow/register_lead.tcl flow/trunk_sizing.tcl tools/trial.tcl)
$(RESULTS)/route/route.odb: $(RESULTS)/cts/cts.odb flow/route.tcl flow/repair.tcl
$(RESULTS)/recover/recover.odb: $(RESULTS)/route/route.odb flow/recover.tcl flow/corners.tcl $(LEVEL_SETTINGS)
$(RESULTS)/final/final.odb: $(FINAL_INPUT) flow/final.tcl
# The GDS takes every cell's drawing from the kit and the partitions. Macros without one stay empty cells.
$(RESULTS)/final/final.gds: $(RESULTS)/final/final.odb flow/gds.py $(VIEW_GDS)
	$(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(RESULTS)/final/final.def --top $(TOP) \
	  --lef $(LEF_FILES) --gds $(KIT_GDS) $(VIEW_GDS) --empty 'fakeram.*' $@ 2>&1 | tee $(@D)/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
# The kit's typical and fast views have the names of the slow ones with TT and FF for SS, the partitions'
# views the corner's name for slow.
$(RESULTS)/views/$(TOP).lef: $(RESULTS)/final/final.odb flow/views.tcl
	@mkdir -p $(@D)
	@for corner in slow:SS typical:TT fast:FF; do \
	  LIB_FILES="$(subst _SS_,_$${corner#*:}_,$(subst _slow.lib,_$${corner%:*}.lib,$(LIB_FILES)))" VIEW_CORNER=$${corner%:*} \
	  $(LAYOUT) flow/views.tcl > $(@D)/views_$${corner%:*}.log 2>&1 || exit 1; \
	done
# FROZEN_START is cleared for the base revision's own call, which would otherwise inherit it from this one.
ifneq ($(REVISION),base)
$(FROZEN_START):
	$(MAKE) final LEVEL=$(LEVEL) REVISION=base FROZEN_START=
endif
$(RESULTS)/%.odb:
	@mkdir -p $(@D)
	$(LAYOUT) flow/$(notdir $*).tcl 2>&1 | tee $(@D)/$(notdir $*).log; test $${PIPESTATUS[0]} -eq 0

# a picture of the final layout, drawn from its GDS by KLayout
# The straps drawn are those of M8 and M9 at the top and of M5 in a partition, as GDS layer and datatype.
PICTURE_LAYERS = $(if $(filter bushlark_scu,$(LEVEL)),80/0 90/0,50/0)
# The grade's pictures mark its spare cells instead, and carry the revision in their names.
PICTURE_MARK = $(if $(GRADE),'spare_c',$(if $(filter bushlark_scu,$(LEVEL)),'u_map_pipe\.'))
picture: $(RESULTS)/final/final.gds flow/picture.py
	@mkdir -p doc/images
	$(PYTHON_EXE) flow/picture.py $< doc/images/$(TOP)$(if $(GRADE),_$(REVISION)).png \
	  --width $(if $(filter bushlark_scu,$(LEVEL)),720,400) \
	  --macro-lefs $(PLATFORM_DIR)/lef --straps $(PICTURE_LAYERS) $(if $(PICTURE_MARK),--mark $(PICTURE_MARK))

# a trial global route of the placed design, for congestion
congestion: $(RESULTS)/place/place.odb
	$(LAYOUT) flow/congestion.tcl 2>&1 | tee $(RESULTS)/place/congestion.log; test $${PIPESTATUS[0]} -eq 0

# own checks on the placed design
# The 1.0 GHz grade's SLVT cells come in the repairs after placement, so its Vt mix is counted on the final layout.
# The grade's spare cells are counted on its final layout.
CHECKS_DB = $(RESULTS)/place/place.odb
CHECKS = utilization vt_mix floorplan_targets $(if $(GRADE),spares)
check_db = $(if $(and $(GRADE),$(filter vt_mix spares,$(1))),$(RESULTS)/final/final.odb,$(CHECKS_DB))
checks: $(CHECKS_DB) $(if $(GRADE),$(RESULTS)/final/final.odb)
	@status=0; $(foreach check,$(CHECKS),\
	  CHECK_DB=$(call check_db,$(check)) $(LAYOUT) scripts/$(check).tcl > $(dir $(call check_db,$(check)))check_$(check).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|utilization|vt mix|scan|spares)' $(dir $(call check_db,$(check)))check_$(check).log;) \
	exit $$status

# one check on any saved stage, as in make check-utilization CHECK_DB=build/scatter_tile/base/floorplan/floorplan.odb
CHECK_DB ?= $(RESULTS)/place/place.odb
check-%:
	CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/$*.tcl

# what CI runs on every landing: the model's checks, the sign-off command's function checks at every level,
# the point engine and the tile through placement with their own checks and equivalence, every base level's
# early sign-off and the 1.0 GHz grade's on its synthesized netlists, with independent steps side by side
ci:
	scripts/ci.sh

clean:
	rm -rf $(RESULTS)

# own netlist checks
# The netlists are simulated with the kit cells' Liberty functions. Fill, tap and decap cells have no function
# and no pins, and the clock gate's latch is not read from Liberty, so both get models of their own. Repair
# after the clock tree swaps some clock gates to RVT, whose model is the LVT one renamed.
NETSIM = build/netsim
# The grade's SLVT cells have models of their own, so that the models of LVT and RVT stay the same whichever
# revision makes them first.
netsim_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))
netsim_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
NETSIM_LIBS = $(call netsim_libs,$(VT))
NETSIM_MODELS = $(NETSIM)/cells/cells.v $(NETSIM)/cells/physical.v models/ICGx1_ASAP7_75t_L.v \
  $(NETSIM)/cells/ICGx1_ASAP7_75t_R.v models/fakeram_256x64.v models/fakeram7_64x256.v \
  $(if $(GRADE),$(NETSIM)/cells/cells_slvt.v $(NETSIM)/cells/physical_slvt.v)
# A later revision has no level of its own where the RTL is unchanged. The tile is the base's in every revision,
# and ECO 1 takes the final point engine.
level_revision = $(if $(filter scatter_tile,$(1)),$(TILE_REVISION),$(if $(filter point_engine,$(1)),$(PARTITION_REVISION),$(REVISION)))
REVISION_LEVELS = $(foreach level,scatter_tile point_engine bushlark_scu,$(if $(filter $(REVISION),$(call level_revision,$(level))),$(level)))
NETSIM_LEVELS = $(REVISION_LEVELS)
NETSIM_RUN = $(NETSIM)/$(REVISION)
ifneq ($(REVISION),base)
export FLAT_RUN_scatter_tile ?= build/signoff/scatter_tile-base
export CELL_DB_scatter_tile ?= build/scatter_tile/base/final/final.odb
endif
ifeq ($(REVISION),eco1)
export FLAT_RUN_point_engine ?= build/signoff/point_engine-final
export CELL_DB_point_engine ?= build/point_engine/final/final/final.odb
endif
# The sign-off runs of the grade and the low-power revision carry the levels' names.
ifneq ($(GRADE),)
export FLAT_RUN_scatter_tile = build/signoff/scatter_tile_$(TILE_REVISION)
export FLAT_RUN_point_engine = build/signoff/point_engine_$(PARTITION_REVISION)
export FLAT_RUN_bushlark_scu = build/signoff/bushlark_scu$(if $(filter eco2,$(REVISION)),-eco2,_$(REVISION))
export CELL_DB_scatter_tile = build/scatter_tile/$(TILE_REVISION)/final/final.odb
export CELL_DB_point_engine = build/point_engine/$(PARTITION_REVISION)/final/final.odb
endif

.PHONY: scan-check reset-check flat-timing

$(NETSIM)/cells/cells.v: $(call netsim_libs,L R)
$(NETSIM)/cells/cells_slvt.v: $(call netsim_libs,SL)
$(NETSIM)/cells/cells.v $(NETSIM)/cells/cells_slvt.v:
	@mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(NETSIM)/cells/physical.v: $(call netsim_lefs,L R)
$(NETSIM)/cells/physical_slvt.v: $(call netsim_lefs,SL)
$(NETSIM)/cells/physical.v $(NETSIM)/cells/physical_slvt.v:
	@mkdir -p $(@D)
	awk '$$1 == "MACRO" && $$2 ~ /^(TAPCELL|FILLER|DECAP)/ { printf "module %s;\nendmodule\n", $$2 }' $^ > $@

$(NETSIM)/cells/ICGx1_ASAP7_75t_R.v: models/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(@D)
	sed 's/\bICGx1_ASAP7_75t_L\b/ICGx1_ASAP7_75t_R/' $< > $@

# every chain of each level's routed netlist, traced and then shifted, the top's with its partitions
NETSIM_NETLISTS = $(foreach level,scatter_tile point_engine bushlark_scu,\
  --netlist $(level)=build/$(level)/$(call level_revision,$(level))/final/final.v)

scan-check: $(NETSIM_MODELS)
	@status=0; for level in $(NETSIM_LEVELS); do \
	  out=$(NETSIM_RUN)/scan/$$level; mkdir -p $$out; code=0; \
	  { python3 scripts/scan_shift.py --level $$level --revision $(REVISION) $(NETSIM_NETLISTS) \
	    $(addprefix --model ,$(NETSIM_MODELS)) --out $$out && \
	    timeout 900 $(call SIMULATE,scan_shift_tb,1,$$out/files.f); } > $$out/run.log 2>&1 || code=$$?; \
	  grep -E '^(netlist|trace|chain|SCAN)' $$out/run.log | sed "s/^/$$level: /"; \
	  if [ $$code -ne 0 ] || ! grep -q '^SCAN PASS' $$out/run.log; then \
	    echo "$$level: scan check failed, exit $$code ($$out/run.log)"; status=1; \
	  fi; \
	done; exit $$status

# both resets at their minimum lengths from an unknown state, on the RTL and on each stage's netlists
RESET_SEEDS = 1 2 3 4
# ECO 1's RTL is the patched copy, with the final revision's package.
RESET_RTL = $(addprefix $(SOURCE_ROOT),rtl/pkg/scu_pkg.sv rtl/revision/$(SOURCE_REVISION)/scu_revision_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/point_engine/*.sv)) $(sort $(wildcard rtl/scatter_tile/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))) models/ICGx1_ASAP7_75t_L.v models/fakeram_256x64.v models/fakeram7_64x256.v
RESET_LEVELS = scatter_tile point_engine bushlark_scu
RESET_SYNTH = $(NETSIM_MODELS) $(foreach level,$(RESET_LEVELS),build/$(level)/$(call level_revision,$(level))/synth/netlist.v)
RESET_FINAL = $(NETSIM_MODELS) $(foreach level,$(RESET_LEVELS),build/$(level)/$(call level_revision,$(level))/final/final.v)

reset-check: $(NETSIM_MODELS) $(if $(SOURCE_ROOT),$(ECO_SOURCES)/rtl.applied)
	@mkdir -p $(NETSIM_RUN)/reset; status=0; \
	printf '%s\n' $(RESET_RTL) tests/reset/reset_tb.sv > $(NETSIM_RUN)/reset/rtl.f; \
	printf '%s\n' $(RESET_SYNTH) tests/reset/reset_tb.sv > $(NETSIM_RUN)/reset/synth.f; \
	printf '%s\n' $(RESET_FINAL) tests/reset/reset_tb.sv > $(NETSIM_RUN)/reset/final.f; \
	for view in rtl synth final; do for seed in $(RESET_SEEDS); do \
	  log=$(NETSIM_RUN)/reset/$${view}_$$seed.log; code=0; \
	  timeout 900 $(call SIMULATE,reset_tb,$$seed,$(NETSIM_RUN)/reset/$$view.f) > $$log 2>&1 || code=$$?; \
	  verdict=$$(grep -E '^RESET (PASS|FAIL)' $$log || echo 'no verdict'); \
	  echo "$$view seed $$seed: $$verdict, exit $$code ($$log)"; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "RESET PASS" ]; then status=1; fi; \
	done; done; exit $$status

# proof of ECO 2's saturating OBS_COUNT on the patched copy of the RTL
# The copy is ECO 2's whatever the revision of this call, but the low-power revision's own with REVISION=lp, so it
# is made by a call of its own.
ECO2_REVISION = $(if $(filter lp,$(REVISION)),lp,eco2)
ECO2_RUN = ECO2_SOURCES=build/$(ECO2_REVISION)/src
.PHONY: eco2-formal
eco2-formal:
	@$(MAKE) --no-print-directory REVISION=$(ECO2_REVISION) build/$(ECO2_REVISION)/src/rtl.applied
	@$(ECO2_RUN) ECO2_FORMAL_OUT=build/$(ECO2_REVISION)/formal bash scripts/eco2_formal.sh

# OBS_COUNT at its maximum, which no bench run reaches: a wrapper of the bench loads the counter on ECO 2's RTL
# and on its synthesized and final netlists, with the grade's partitions, and with REVISION=lp on the low-power
# revision's with its own partitions
ECO2_NETSIM_MODELS = $(sort $(NETSIM_MODELS) $(NETSIM)/cells/cells_slvt.v $(NETSIM)/cells/physical_slvt.v)
ECO2_RUN += $(if $(filter lp,$(REVISION)),ECO2_TOP_REVISION=lp ECO2_PARTITION_REVISION=lp ECO2_SATURATION_OUT=build/lp/saturation)

.PHONY: eco2-saturation
eco2-saturation: $(ECO2_NETSIM_MODELS)
	@$(MAKE) --no-print-directory eco-sources REVISION=$(ECO2_REVISION) || exit 1; \
	status=0; for view in $(ECO2_VIEWS); do \
	  $(ECO2_RUN) SIMULATE="$(call SIMULATE,saturation_tb,1,)" scripts/eco2_saturation.sh $$view || status=1; \
	done; exit $$status
ECO2_VIEWS = rtl synth final

# setup and hold across the hierarchy, each mode at each corner in a session of its own
# Every copy comes from its level's sign-off run. FLAT_RUN_<level> replaces a level's run folder, as in
# make flat-timing FLAT_RUN_scatter_tile=build/signoff/scatter_tile-base.
FLAT_LIBS = $(NETSIM_LIBS) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
FLAT_RESULTS = $(NETSIM_RUN)/flat
FLAT_SESSION = FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$(subst _SS_,_$${corner}_,$(FLAT_LIBS))" \
  FLAT_SDC_FUNC=constraints/bushlark_scu/func$(if $(GRADE),_1ghz).sdc

flat-timing:
	@mkdir -p $(FLAT_RESULTS); status=0; for mode in func shift; do for corner in SS FF; do \
	  log=$(FLAT_RESULTS)/$${mode}_$$corner.log; \
	  $(FLAT_SESSION) FLAT_RESULTS=$(FLAT_RESULTS) $(LAYOUT) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat|PASS|FAIL|Error)' $$log; \
	done; done; exit $$status

# clock insertion delay and skew of every register group on the same flat design, against
# scripts/clock_targets.tcl (CLOCK_TARGETS replaces the file for a trial)
CLOCK_RESULTS = $(NETSIM_RUN)/clock

clock-tree:
	@mkdir -p $(CLOCK_RESULTS); status=0; for mode in func shift; do for corner in SS FF; do \
	  log=$(CLOCK_RESULTS)/$${mode}_$$corner.log; \
	  $(FLAT_SESSION) FLAT_RESULTS=$(CLOCK_RESULTS) $(LAYOUT) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(clock|PASS|FAIL|Error)' $$log; \
	done; done; exit $$status

# placed cells of each level by kind, from each level's final database (CELL_DB_<level> replaces one)
CELL_LEVELS = scatter_tile point_engine bushlark_scu
CELL_RESULTS = $(NETSIM_RUN)/cells

cell-kinds:
	@mkdir -p $(CELL_RESULTS); CELL_LEVELS="$(CELL_LEVELS)" CELL_RESULTS=$(CELL_RESULTS) \
	  $(LAYOUT) scripts/cell_kinds.tcl > $(CELL_RESULTS)/cell_kinds.log 2>&1; status=$$?; \
	  grep -E '^(cells|PASS|FAIL|Error)' $(CELL_RESULTS)/cell_kinds.log; exit $$status

.PHONY: clock-tree cell-kinds

# power of the same flat design at each corner in both modes, each in a session of its own
# The func mode takes the workload's activity from the top's sign-off run, and the shift mode an assumed one.
POWER_RESULTS = $(NETSIM_RUN)/power
POWER_CORNERS = SS TT FF

power-corners:
	@mkdir -p $(POWER_RESULTS); rm -f $(POWER_RESULTS)/*.row $(POWER_RESULTS)/power.rst; status=0; \
	for mode in func shift; do for corner in $(POWER_CORNERS); do \
	  log=$(POWER_RESULTS)/$${mode}_$$corner.log; \
	  $(FLAT_SESSION) FLAT_RESULTS=$(POWER_RESULTS) $(LAYOUT) scripts/power_corners.tcl > $$log 2>&1 || status=1; \
	  grep -q "^PASS power $$mode $$corner$$" $$log || status=1; \
	  grep -E '^(power|PASS|FAIL|Error)' $$log; \
	done; done; exit $$status

.PHONY: power-corners

# power of the flat hierarchy measured on the sustained workload, as in make power-run REVISION=eco2
# The top's bench runs on the routed netlists of every level, taken from the same sign-off runs as the flat
# design (FLAT_RUN_<level>), and every net's toggles are counted over the bench's sustained window. ECO 1 and
# the grade run ECO 1's bench, ECO 2 and later revisions ECO 2's, whose workload cases are the same.
# POWER_START=random starts the design in two states at random values, as silicon starts. By default it
# starts unknown, and a register that no reset or write reaches stays unknown and counts no toggles.
POWER_START = unknown
POWER_RUN = $(NETSIM_RUN)/power_run$(if $(filter random,$(POWER_START)),_random)
POWER_BENCH = $(if $(filter eco1 1ghz,$(REVISION)),eco1,eco2)
POWER_TEST = $(POWER_BENCH)_workload
POWER_PERIOD_NS = $(if $(filter eco1,$(REVISION)),1.111,1)
POWER_SEED = 1
POWER_SCOPE = bushlark_scu_tb.dut
# The window runs from the rising edge at which the measured stream starts to the one of the readout's first
# beat, as the bench prints them. The simulation stops at the window's end, so the readout that follows is
# not checked here.
POWER_WINDOW_FIRST = 327
POWER_WINDOW_LAST = 87881
POWER_MODELS = $(ECO2_NETSIM_MODELS)
POWER_START_OPTIONS = $(if $(filter random,$(POWER_START)),$(call SIMULATE_RANDOM_START,$(POWER_SEED),bushlark_scu))
# The bench's half period is rounded to the simulator's 1 ps, upward for 1.111 ns (556 ps), so the window is
# timed from the rounded half period.

.PHONY: power-run power-run-sim power-run-corners

power-run: power-run-sim
	@$(POWER_CORNERS_RUN)

power-run-sim: $(POWER_MODELS)
	@$(MAKE) --no-print-directory REVISION=$(POWER_BENCH) build/$(POWER_BENCH)/src/tb.applied || exit 1; \
	mkdir -p $(POWER_RUN); \
	netlists=; for level in scatter_tile point_engine bushlark_scu; do \
	  run_variable=FLAT_RUN_$$level; run=$${!run_variable:-build/signoff/$$level-$(REVISION)}; \
	  test -f $$run/layout/final.v || { echo "power-run: no routed netlist $$run/layout/final.v"; exit 1; }; \
	  netlists="$$netlists $$run/layout/final.v"; \
	done; \
	rm -f $(POWER_RUN)/window.txt; \
	printf '%s\n' $(POWER_MODELS) $$netlists build/$(POWER_BENCH)/src/tb/bushlark_scu_tb.sv > $(POWER_RUN)/files.f; \
	half=$$(awk -v period=$(POWER_PERIOD_NS) 'BEGIN { printf "%d", period * 500 + 0.5 + 1e-9 }'); \
	from=$$((half + 2 * half * $(POWER_WINDOW_FIRST))); end=$$((half + 2 * half * $(POWER_WINDOW_LAST))); \
	log=$(POWER_RUN)/sim.log; start=$$(date +%s); \
	$(call SIMULATE_ACTIVITY,bushlark_scu_tb,$(POWER_SEED),$(POWER_RUN)/files.f,$(POWER_SCOPE),$$from,$$end,$(POWER_RUN)/activity.saif,+test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) $(POWER_START_OPTIONS)) \
	  > $$log 2>&1; code=$$?; \
	echo "power-run simulation: $(POWER_TEST) at $(POWER_PERIOD_NS) ns, $$(( $$(date +%s) - start )) s, exit $$code ($$log)"; \
	test $$code -eq 0 || { tail -3 $$log; exit 1; }; \
	if ! grep -q -x -E "[0-9]+ observations from cycle $(POWER_WINDOW_FIRST) to the readout.s first beat at cycle $(POWER_WINDOW_LAST)" $$log \
	  || grep -q -E '^(error|BENCH FAIL)' $$log; then \
	  echo "power-run: the bench failed, or its window is not cycles $(POWER_WINDOW_FIRST) to $(POWER_WINDOW_LAST):"; \
	  grep -E '^(error|BENCH FAIL|[0-9]+ observations)' $$log | head -5; exit 1; \
	fi; \
	grep -E '^[0-9]+ observations' $$log | sed 's/^/power-run window: /'; \
	echo "$(POWER_TEST) $(POWER_PERIOD_NS) $(POWER_WINDOW_FIRST) $(POWER_WINDOW_LAST) $$((2 * half)) $$from $$end" > $(POWER_RUN)/window.txt

# Each corner is a session of its own.
define POWER_CORNERS_RUN
test -f $(POWER_RUN)/window.txt || { echo "power-run: no simulated window in $(POWER_RUN), run power-run-sim"; exit 1; }; \
rm -f $(POWER_RUN)/power_run_*.row $(POWER_RUN)/power_run.rst; \
status=0; for mode in func; do for corner in $(POWER_CORNERS); do \
  log=$(POWER_RUN)/$${mode}_$$corner.log; start=$$(date +%s); \
  $(FLAT_SESSION) FLAT_RESULTS=$(POWER_RUN) POWER_SCOPE=$(POWER_SCOPE) POWER_START=$(POWER_START) \
    $(LAYOUT) scripts/power_run.tcl > $$log 2>&1 || status=1; \
  grep -q "^PASS power-run $$corner$$" $$log || status=1; \
  grep -E '^(power-run|PASS|FAIL|Error)' $$log; \
  echo "power-run $$corner: $$(( $$(date +%s) - start )) s ($$log)"; \
done; done; \
if [ $$status -eq 0 ]; then echo "PASS power-run $(REVISION)"; else echo "FAIL power-run $(REVISION)"; fi; exit $$status
endef

power-run-corners:
	@$(POWER_CORNERS_RUN)

# every level of each revision from its sources to GDS, the sign-off command on each, and the project's own
# checks; the base revision first, since a later one starts from the base's layouts, and ECO 2 and the low-power
# revision with ECO 2's proof and the bench wrapper at the counter's maximum
# A level whose sign-off lists retimed register bits has its final netlist proved equal to the RTL by the flow's
# equivalence check as well, since the sign-off's own comparison leaves those bits to random runs.
SIGNOFF_REVISIONS = base final eco1 1ghz eco2 lp
SIGNOFF_SUFFIX = $(if $(filter base,$(REVISION)),,_$(REVISION))
# The sign-off command's cores, pinned so that runs repeat; SIGNOFF_FLAGS=--record renews runs/signoff.csv after a
# change that moves the figures.
SIGNOFF_CORES = 6
SIGNOFF_FLAGS =

.PHONY: signoff signoff-revision handoff handoff-revision compare-views
signoff:
	@status=0; for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) signoff-revision REVISION=$$revision || status=1; \
	done; exit $$status

signoff-revision:
	@$(if $(SOURCE_ROOT),$(MAKE) eco-sources || exit 1;) \
	status=0; for level in $(REVISION_LEVELS); do \
	  $(MAKE) final views LEVEL=$$level || exit 1; \
	  $(MAKE) checks LEVEL=$$level || status=1; \
	  signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/$${level}$(SIGNOFF_SUFFIX).toml || status=1; \
	  if grep -q '^\[\[retimed\]\]' signoff/$${level}$(SIGNOFF_SUFFIX).toml; then \
	    $(MAKE) equivalence LEVEL=$$level EQUIV_STAGE=final || status=1; \
	  fi; \
	done; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(if $(filter eco2 lp,$(REVISION)),$(MAKE) eco2-formal || status=1; $(MAKE) eco2-saturation || status=1;) \
	exit $$status

# the hand-off views of each revision, from its signed-off layouts: GDS, LEF, Liberty at each corner, netlist,
# SPEF at each sign-off corner and the SDC of each mode
HANDOFF = build/handoff
HANDOFF_RUN = build/signoff/bushlark_scu$(if $(filter 1ghz lp,$(REVISION)),_$(REVISION),-$(REVISION))
handoff:
	@status=0; for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) handoff-revision REVISION=$$revision || status=1; \
	done; \
	$(MAKE) compare-views || status=1; \
	exit $$status

handoff-revision:
	$(MAKE) final views LEVEL=bushlark_scu
	@test -f $(HANDOFF_RUN)/report.json || { echo "no sign-off run of bushlark_scu-$(REVISION) in $(HANDOFF_RUN)"; exit 1; }
	@grep -q '"verdict": *"PASS"' $(HANDOFF_RUN)/report.json || echo "note: bushlark_scu-$(REVISION) is not signed off"
	@rm -rf $(HANDOFF)/$(REVISION); mkdir -p $(HANDOFF)/$(REVISION)
	cp build/bushlark_scu/$(REVISION)/final/final.gds $(HANDOFF)/$(REVISION)/bushlark_scu.gds
	cp build/bushlark_scu/$(REVISION)/final/final.v $(HANDOFF)/$(REVISION)/bushlark_scu.v
	cp build/bushlark_scu/$(REVISION)/views/bushlark_scu.lef $(HANDOFF)/$(REVISION)/
	for corner in slow typical fast; do \
	  cp build/bushlark_scu/$(REVISION)/views/bushlark_scu_$$corner.lib $(HANDOFF)/$(REVISION)/ || exit 1; \
	done
	for corner in SS FF; do \
	  cp $(HANDOFF_RUN)/parasitics/$$corner.spef $(HANDOFF)/$(REVISION)/bushlark_scu_$$corner.spef || exit 1; \
	done
	cp constraints/bushlark_scu/func$(if $(GRADE),_1ghz).sdc $(HANDOFF)/$(REVISION)/bushlark_scu_func.sdc
	cp constraints/bushlark_scu/shift.sdc $(HANDOFF)/$(REVISION)/bushlark_scu_shift.sdc

# the pins and outline of every later revision's LEF view must be the base's
compare-views:
	@status=0; for revision in $(filter-out base,$(SIGNOFF_REVISIONS)); do \
	  echo "base against $$revision:"; \
	  python3 scripts/compare_lef.py $(HANDOFF)/base/bushlark_scu.lef $(HANDOFF)/$$revision/bushlark_scu.lef || status=1; \
	done; exit $$status
