# Scan stitching and test simulations

include tools/dft.mk

# Chain stitching after placement
build/%/stitch.sum: build/%/place.odb FORCE
	$(call content_sum,$< build/$*/synth/nonscan.txt $(LAYOUT_COMMON) flow/stitch.tcl)

build/%/stitch.odb: build/%/stitch.sum
	@echo "== Scan stitching of $*"
	$(call run_layout,$*,flow/stitch.tcl,build/$*/logs/stitch.log)

build/%/stitch.def build/%/stitch.v build/%/stitch_chains.txt: build/%/stitch.odb ;

# Benches and models
# The shift and capture runs take the stitched netlists with the kit's cell models, the top with
# the tile's stitched netlist in each place. The X check takes the RTL and the synthesized netlists.
SRAM_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x32.sv
hiz_tile_SHIFT_SOURCES := tests/scan/scan_shift_checker.sv tests/scan/hiz_tile_shift_tb.sv
euphorbia_hiz_SHIFT_SOURCES := $(SRAM_MODELS) tests/scan/scan_shift_checker.sv tests/scan/euphorbia_hiz_shift_tb.sv
euphorbia_hiz_SHIFT_BLOCKS := build/hiz_tile/stitch.odb
CAPTURE_SOURCES := $(SRAM_MODELS) tests/scan/euphorbia_hiz_capture_tb.sv
hiz_tile_XCHECK_SOURCES := tests/scan/hiz_tile_xcheck_tb.sv
euphorbia_hiz_XCHECK_SOURCES := $(SRAM_MODELS) tests/scan/euphorbia_hiz_xcheck_tb.sv
euphorbia_hiz_XCHECK_BLOCKS := build/hiz_tile/synth/synth.v

# Shift a level's chains: $(1) level, $(2) run folder, $(3) further options
define run_shift
	$(PYTHON) scripts/scan_shift_sim.py --level $(1) --bench $(1)_shift_tb --sources $($(1)_SHIFT_SOURCES) \
	  --netlist build/$(1)/stitch.v --chains build/$(1)/stitch_chains.txt \
	  $(if $($(1)_SHIFT_BLOCKS),--block-netlist build/hiz_tile/stitch.v --block-chains build/hiz_tile/stitch_chains.txt) \
	  --out $(2) --simulator "$(SIM_BENCH)" $(3)
endef

build/dft/%/shift/result.txt: build/%/stitch.odb $$($$*_SHIFT_BLOCKS) $$($$*_SHIFT_SOURCES) scripts/scan_shift_sim.py
	@echo "== Scan shift simulation of $*"
	$(call run_shift,$*,$(@D))

# Run the capture sequence at the top: $(1) run folder, $(2) further options
define run_capture
	$(PYTHON) scripts/capture_sim.py --bench euphorbia_hiz_capture_tb --sources $(CAPTURE_SOURCES) \
	  --netlist build/euphorbia_hiz/stitch.v --chains build/euphorbia_hiz/stitch_chains.txt \
	  --block-netlist build/hiz_tile/stitch.v --block-chains build/hiz_tile/stitch_chains.txt \
	  --out $(1) --simulator "$(SIM_BENCH)" $(2)
endef

build/dft/euphorbia_hiz/capture/result.txt: build/euphorbia_hiz/stitch.odb build/hiz_tile/stitch.odb $(CAPTURE_SOURCES) \
		scripts/capture_sim.py scripts/scan_shift_sim.py
	@echo "== Capture simulation of euphorbia_hiz"
	$(call run_capture,$(@D))

# Minimum pulse widths at the top in capture mode, once the clock tree is built
PULSE_STAGE ?= cts
build/dft/euphorbia_hiz/capture/pulse_width.txt: build/euphorbia_hiz/$(PULSE_STAGE).odb constraints/euphorbia_hiz/capture.sdc \
		scripts/capture_sim.tcl
	@echo "== Capture pulse widths of euphorbia_hiz"
	@mkdir -p $(@D)
	$(call run_layout,euphorbia_hiz,scripts/capture_sim.tcl,$(@D)/pulse_width.log,STAGE=$(PULSE_STAGE) REPORT=$@)

# Check the control outputs after reset: $(1) level, $(2) run folder, $(3) design options
define run_xcheck
	$(PYTHON) scripts/xcheck.py --level $(1) --bench $(1)_xcheck_tb --sources $($(1)_XCHECK_SOURCES) \
	  --out $(2) --simulator "$(SIM_BENCH)" $(3)
endef

build/dft/%/xcheck/result.txt: $$($$*_FILE_LIST) $$(call rtl_files,$$*) $$($$*_XCHECK_SOURCES) scripts/xcheck.py \
		scripts/scan_shift_sim.py
	@echo "== Reset X check of $*"
	$(call run_xcheck,$*,$(@D),--file-list $($*_FILE_LIST))

build/dft/%/xcheck_netlist/result.txt: build/%/synth/synth.v $$($$*_XCHECK_BLOCKS) $$($$*_XCHECK_SOURCES) \
		scripts/xcheck.py scripts/scan_shift_sim.py
	@echo "== Reset X check of the $* netlist"
	$(call run_xcheck,$*,$(@D),--netlist $< $(addprefix --netlist ,$($*_XCHECK_BLOCKS)))

# Targets
.PHONY: stitch scan-shift scan-shift-broken capture-sim capture-sim-open-gate capture-pulse-width xcheck \
	xcheck-no-reset dft

stitch: build/$(LEVEL)/stitch.odb

scan-shift: $(foreach level,$(LEVELS),build/dft/$(level)/shift/result.txt)

capture-sim: build/dft/euphorbia_hiz/capture/result.txt

capture-pulse-width: build/dft/euphorbia_hiz/capture/pulse_width.txt

xcheck: $(foreach level,$(LEVELS),build/dft/$(level)/xcheck/result.txt build/dft/$(level)/xcheck_netlist/result.txt)

dft: scan-shift capture-sim xcheck

# Faulty inputs, each of which must fail
# Tie one scan input of chain BREAK_CHAIN of LEVEL low in a copy of the netlist.
BREAK_CHAIN ?= 3
scan-shift-broken: build/$(LEVEL)/stitch.odb $($(LEVEL)_SHIFT_BLOCKS)
	$(call run_shift,$(LEVEL),build/dft/$(LEVEL)/shift_broken,--break-chain $(BREAK_CHAIN))

# Hold the clock gate of clk open in a copy of the top's netlist.
capture-sim-open-gate: build/euphorbia_hiz/stitch.odb build/hiz_tile/stitch.odb
	$(call run_capture,build/dft/euphorbia_hiz/capture_open_gate,--open-gate)

# Leave a reset of LEVEL inactive in the RTL run.
hiz_tile_XCHECK_SKIP := skip_reset
euphorbia_hiz_XCHECK_SKIP := skip_axi_reset
xcheck-no-reset:
	$(call run_xcheck,$(LEVEL),build/dft/$(LEVEL)/xcheck_no_reset,--file-list $($(LEVEL)_FILE_LIST) \
	  --plusarg $($(LEVEL)_XCHECK_SKIP))
