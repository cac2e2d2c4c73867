SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
# the layout tool's trial commands, for layout scripts that try an edit and take it back
export LAYOUT_TRIAL = tools/trial.tcl

# equivalence of a stage's netlist with the RTL, the placed one by default and the final one for sign-off
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. Only exit 0 is a pass. With two clocks the control rule
# is off, and glitches and crossings are then left to the timing and crossing checks.
# The synthesis stages are copied beside the inputs because eqcheck skips a hint path with '..', and
# without them it finds no relation between the registers of the final point engine (INCONCLUSIVE).
EQUIV_STAGE ?= place
EQUIV_DIR = equiv$(if $(filter-out place,$(EQUIV_STAGE)),_$(EQUIV_STAGE))
export EQUIV_STAGE

equivalence: $(RESULTS)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb
	@set -e; real=$$(readlink -f $(RESULTS)); real_dir=$$real/$(EQUIV_DIR); rm -rf $$real_dir; mkdir -p $$real_dir/in; \
	cp -r $$real/synth/stages $$real_dir/in/stages; \
	EQUIV_NETLIST=$$real_dir/in/net.v $(LAYOUT) flow/netlist.tcl > $$real_dir/netlist.log 2>&1; \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  --remove-port scan_out --findings $$real_dir/in/ref.found -o $$real_dir/in/ref.v $(RTL_FILES) \
	  > $$real_dir/ref.log 2>&1; \
	libs=$$(for lib in $(KIT_LIBS); do printf "'%s', " $$lib; done); \
	clocks=$$(for clock in $(CLOCK_PORTS); do printf "'%s', " $$clock; done); \
	rule=$$(test $(words $(CLOCK_PORTS)) -gt 1 && printf '\\ncontrol_rule: off' || true); \
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" -e "s|@RULE@|$$rule|" \
	  tools/equivalence.yaml > $$real_dir/job.yaml; \
	cd $$real_dir; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; tail -1 run.log; exit $$status

# equivalence of the base revision synthesized from the current sources with the frozen base netlist, as in
# make base-equivalence LEVEL=point_engine RESULTS=build/pe_final/base
# Both netlists keep every register's name and polarity, so eqcheck pairs the registers one to one, which is
# its strict claim. The candidate is synthesized only after it is known not to be the frozen netlist, which
# the default RESULTS would overwrite.
FROZEN_NETLIST ?= build/$(LEVEL)/base/synth/netlist.v

.PHONY: base-equivalence
base-equivalence:
	@set -e; test "$(REVISION)" = base || { echo "base-equivalence: REVISION must be base"; exit 1; }; \
	test -f $(FROZEN_NETLIST) || { echo "base-equivalence: no frozen netlist $(FROZEN_NETLIST)"; exit 1; }; \
	frozen=$$(readlink -f $(FROZEN_NETLIST)); real=$$(readlink -f $(RESULTS)); \
	test "$$frozen" != "$$real/synth/netlist.v" || { echo "base-equivalence: the candidate is the frozen netlist"; exit 1; }; \
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) REVISION=base RESULTS=$(RESULTS); \
	rm -rf $$real/base_equiv; mkdir -p $$real/base_equiv/in; \
	cp $$frozen $$real/base_equiv/in/frozen.v; cp $$real/synth/netlist.v $$real/base_equiv/in/net.v; \
	libs=$$(for lib in $(KIT_LIBS); do printf "'%s', " $$lib; done); \
	clocks=$$(for clock in $(CLOCK_PORTS); do printf "'%s', " $$clock; done); \
	rule=$$(test $(words $(CLOCK_PORTS)) -gt 1 && printf '\\ncontrol_rule: off' || true); \
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" -e "s|@RULE@|$$rule|" \
	  tools/base_equivalence.yaml > $$real/base_equiv/job.yaml; \
	cd $$real/base_equiv; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; tail -1 run.log; exit $$status

# four-state simulation of a file list, as in $(call SIMULATE,TOP,SEED,FILE_LIST)
# Poppy starts every register at X and exits 1 on $error or a failed assertion.
SIMULATE = poppy sim --threads $(THREADS) --top $(1) --seed $(2) -f $(3)

# a bench run that writes the toggle counts of every net under a scope as SAIF, for the window after time
# FROM up to time END (ps, both whole numbers), as in $(call SIMULATE_ACTIVITY,TOP,SEED,FILE_LIST,SCOPE,FROM,END,SAIF,PLUSARGS)
# Poppy writes the file when the run ends, so the run is stopped at END by its timeout, and exits 1 then.
SIMULATE_ACTIVITY = tools/sim_activity.sh $(THREADS) $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8)
# options of SIMULATE_ACTIVITY that run every instance of a module in two states from a random start, as in
# $(call SIMULATE_RANDOM_START,SEED,MODULE); Poppy 2026-12-14 calls this a trial
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
