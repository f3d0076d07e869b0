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
EQUIV_LAYOUT_JOB := tools/eqcheck_layout.yaml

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

# Write the equivalence reference of a level without the scan outputs: $(1) level, $(2) reference file
define write_reference
	$(SYNTH) ref --top $($(1)_TOP) -f $($(1)_FILE_LIST) $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	$(foreach lib,$(LIBERTY_SLOW) $($(1)_MACRO_LIBS),--lib $(lib)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	--findings $(2).findings -o $(2)
	@echo "Reference findings that the check leaves free:"
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(2).findings || echo "none"
endef

# Write an equivalence job of a level: $(1) level, $(2) template, $(3) job file
EQUIV_BUDGET ?= 300
comma := ,
define write_job
	sed -e 's|@TOP@|$($(1)_TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@RESET@|$($(1)_RESET)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e "s|@CLOCKS@|$(subst $() ,$(comma) ,$(strip $($(1)_CLOCKS)))|" \
	  -e "s|@LIBS@|$(subst $() ,$(comma) ,$(strip $(LIBERTY_SLOW) $(realpath $(filter %.lib,$($(1)_MACRO_LIBS)))))|" \
	  $(2) > $(3)
endef

# Run one equivalence job: $(1) job folder, with the job file and the inputs in in/, $(2) what it proves
# eqcheck refuses paths through symbolic links, so it runs in the real folder behind build/.
define run_equivalence
	cd $(1) && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml 2>&1 | tee run.log || \
	  { status=$$?; echo "Equivalence of $(2) not proved: eqcheck exit $$status (0 passes, 1 differs, 2 no answer)"; exit 1; }
	@echo "Equivalence of $(2) proved"
endef
