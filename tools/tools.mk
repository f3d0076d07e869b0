# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Layout
PNR := laypnr
PNR_HOOKS := tools/hooks

# Simulation
SIM := poppy

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck.yaml

# Synthesize one level: $(1) level, $(2) output folder
define run_synthesis
	mkdir -p $(2) && LEVEL=$(1) TOP=$($(1)_TOP) FILE_LIST=$($(1)_FILE_LIST) SDC=constraints/$(1)/flow.sdc \
	MACRO_LIBS="$($(1)_MACRO_LIBS)" BLACKBOXES="$($(1)_BLACKBOXES)" OUT=$(2) THREADS=$(THREADS) \
	$(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) 2>&1 | tee $(2)/synth.log
endef

# Run one layout script: $(1) level, $(2) script, $(3) log, $(4) further settings
define run_layout
	mkdir -p $(dir $(3)) && LEVEL=$(1) HOOKS=$(PNR_HOOKS) $(4) \
	$(PNR) -threads $(THREADS) -no_splash -exit $(2) 2>&1 | tee $(3)
endef

# Write the equivalence reference of a level: $(1) level, $(2) reference file
define write_reference
	$(SYNTH) ref --top $($(1)_TOP) -f $($(1)_FILE_LIST) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	$(foreach lib,$(LIBERTY_SLOW) $($(1)_MACRO_LIBS),--lib $(lib)) --findings $(2).findings -o $(2)
endef

# Write the equivalence job of a level: $(1) level, $(2) job file
comma := ,
define write_job
	sed -e 's|@TOP@|$($(1)_TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@RESET@|$($(1)_RESET)|' \
	  -e "s|@CLOCKS@|$(subst $() ,$(comma) ,$(strip $($(1)_CLOCKS)))|" \
	  -e "s|@LIBS@|$(subst $() ,$(comma) ,$(strip $(LIBERTY_SLOW) $(realpath $(filter %.lib,$($(1)_MACRO_LIBS)))))|" \
	  $(EQUIV_JOB) > $(2)
endef

# Prove a netlist against its reference: $(1) job folder, which holds the job file
define run_equivalence
	cd $(1) && $(EQUIV) --config job.yaml 2>&1 | tee result.log
endef
