# Tool commands of the functional ECO

# Synthesize the patched top: $(1) file list, $(2) output folder
define run_eco_synthesis
	mkdir -p $(2) && LEVEL=euphorbia_hiz TOP=$(euphorbia_hiz_TOP) FILE_LIST=$(1) SDC=constraints/euphorbia_hiz/flow.sdc \
	MACRO_LIBS="$(euphorbia_hiz_MACRO_LIBS)" BLACKBOXES="$(euphorbia_hiz_BLACKBOXES)" OUT=$(2) THREADS=$(THREADS) \
	$(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) 2>&1 | tee $(2)/synth.log
endef

# Write the equivalence reference of the patched top without the scan outputs: $(1) file list, $(2) reference file
define write_eco_reference
	$(SYNTH) ref --top $(euphorbia_hiz_TOP) -f $(1) $(foreach box,$(euphorbia_hiz_BLACKBOXES),--blackbox $(box)) \
	$(foreach lib,$(LIBERTY_SLOW) $(euphorbia_hiz_MACRO_LIBS),--lib $(lib)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	--findings $(2).findings -o $(2)
	@echo "Reference findings that the check leaves free:"
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(2).findings || echo "none"
endef

# Equivalence job of the routed ECO netlist against the patched netlist, with scan held off
# Paired registers leave the lockup latches and the clock tree stage's gate copies without a partner (no answer), so
# registers are free here.
EQUIV_ECO_JOB := tools/eqcheck_eco.yaml
