# euphorbia-hiz implementation

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.NOTINTERMEDIATE:

LEVEL ?= hiz_tile
LEVELS := hiz_tile euphorbia_hiz
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk

# Power grid of the layouts: final (flow/LEVEL/grid.tcl) or first (flow/LEVEL/grid_first.tcl, the grids
# before the hot-spot fixes). With GRID=first, each goal is made in build/grid-first, a copy of the project's
# root by links in which each level's grid.tcl is its grid_first.tcl, so that nothing of build/ changes.
GRID ?= final
ifeq ($(GRID),first)
GRID_ROOT := build/grid-first
.PHONY: grid-first-root $(or $(MAKECMDGOALS),ir-run)
$(or $(MAKECMDGOALS),ir-run): grid-first-root
	$(MAKE) -C $(GRID_ROOT) GRID=final $@

grid-first-root:
	rm -rf $(GRID_ROOT)/flow && mkdir -p $(GRID_ROOT)/build $(GRID_ROOT)/flow
	for entry in Makefile constraints design.json designs model rtl scripts signoff tb tests tools; do \
	  ln -sfn $(CURDIR)/$$entry $(GRID_ROOT)/$$entry; \
	done
	for entry in flow/*; do \
	  if [ -d $$entry ]; then mkdir -p $(GRID_ROOT)/$$entry; for file in $$entry/*; do ln -sfn $(CURDIR)/$$file $(GRID_ROOT)/$$file; done; \
	  else ln -sfn $(CURDIR)/$$entry $(GRID_ROOT)/$$entry; fi; \
	done
	for level in $(LEVELS); do ln -sfn $(CURDIR)/flow/$$level/grid_first.tcl $(GRID_ROOT)/flow/$$level/grid.tcl; done
else ifneq ($(GRID),final)
$(error GRID is final or first, not $(GRID))
else

# Levels
hiz_tile_TOP := hiz_tile
hiz_tile_FILE_LIST := rtl/hiz_tile.f
hiz_tile_MACRO_LIBS :=
hiz_tile_BLACKBOXES :=
hiz_tile_NEEDS :=

euphorbia_hiz_TOP := euphorbia_hiz
euphorbia_hiz_FILE_LIST := rtl/euphorbia_hiz.f
euphorbia_hiz_MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib \
	build/hiz_tile/views/hiz_tile_slow.lib
euphorbia_hiz_BLACKBOXES := fakeram_256x128 fakeram7_256x32 hiz_tile
euphorbia_hiz_NEEDS := build/hiz_tile/views.done

# Slow corner cells, for the equivalence check
LIBERTY_SLOW := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
hiz_tile_CLOCKS := clk
hiz_tile_RESET := rst: 1
euphorbia_hiz_CLOCKS := clk axi_clk scan_clk
euphorbia_hiz_RESET := rst_n: 0, axi_rst_n: 0

# Stage where the tile's views are written
VIEW_STAGE ?= place

rtl_files = $(wildcard $(shell sed -e 's/\/\/.*//' -e 's/#.*//' $($(1)_FILE_LIST) 2>/dev/null))

# Rewrite a sum only when the content of its inputs changed, so that stages redo by content, not by date
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $@ changed"; fi
endef

FORCE:

# Synthesis
build/%/synth.sum: $$($$*_NEEDS) FORCE
	$(call content_sum,$($*_FILE_LIST) $(call rtl_files,$*) constraints/$*/flow.sdc $(SYNTH_SCRIPT) tools/tools.mk $($*_MACRO_LIBS),$($*_TOP) $($*_BLACKBOXES))

build/%/synth/synth.v: build/%/synth.sum
	@echo "== Synthesis of $*"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call run_synthesis,$*,$(@D))

# Floorplan with macro and pin placement
LAYOUT_COMMON = flow/setup.tcl flow/$*/settings.tcl constraints/$*/flow.sdc $(wildcard $(PNR_HOOKS)/*.tcl)

build/%/floorplan.sum: build/%/synth/synth.v $$($$*_NEEDS) FORCE
	$(call content_sum,$< build/$*/synth/nonscan.txt $(LAYOUT_COMMON) flow/floorplan.tcl flow/$*/floorplan.tcl)

build/%/floorplan.odb: build/%/floorplan.sum
	@echo "== Floorplan of $*"
	$(call run_layout,$*,flow/floorplan.tcl,build/$*/logs/floorplan.log)

# Power grid
build/%/grid.sum: build/%/floorplan.odb FORCE
	$(call content_sum,$< $(LAYOUT_COMMON) flow/grid.tcl flow/$*/grid.tcl)

build/%/grid.odb: build/%/grid.sum
	@echo "== Power grid of $*"
	$(call run_layout,$*,flow/grid.tcl,build/$*/logs/grid.log)

# Scan flop swap
build/%/scan.sum: build/%/grid.odb FORCE
	$(call content_sum,$< build/$*/synth/nonscan.txt $(LAYOUT_COMMON) flow/scan.tcl)

build/%/scan.odb: build/%/scan.sum
	@echo "== Scan flop swap of $*"
	$(call run_layout,$*,flow/scan.tcl,build/$*/logs/scan.log)

# Placement with timing repair
build/%/place.sum: build/%/scan.odb FORCE
	$(call content_sum,$< $(LAYOUT_COMMON) flow/place.tcl)

build/%/place.odb: build/%/place.sum
	@echo "== Placement of $*"
	$(call run_layout,$*,flow/place.tcl,build/$*/logs/place.log)

build/%/place.def build/%/place.v: build/%/place.odb ;

# Timing of a placed level by mode at the slow corner, which must be within 5% of the clock period
PLACED_SLACK_LIMIT := -36

build/%/place_timing.txt: build/%/place.odb constraints/$$*/func.sdc constraints/$$*/capture.sdc flow/report.tcl
	@echo "== Placed timing of $*"
	@rm -f $@
	for mode in func capture; do \
	  $(call run_layout,$*,flow/report.tcl,build/$*/logs/place_$$mode.log,STAGE=place MODE=$$mode REPORT=$@); \
	done

# Tile views for the top, one corner a session
build/hiz_tile/views.sum: build/hiz_tile/$(VIEW_STAGE).odb FORCE
	$(call content_sum,$< flow/views.tcl flow/setup.tcl constraints/hiz_tile/flow.sdc)

build/hiz_tile/views.done: build/hiz_tile/views.sum
	@echo "== Views of hiz_tile from $(VIEW_STAGE)"
	@mkdir -p build/hiz_tile/views
	for corner in slow fast typical; do \
	  $(call run_layout,hiz_tile,flow/views.tcl,build/hiz_tile/logs/views_$$corner.log,STAGE=$(VIEW_STAGE) CORNER=$$corner); \
	done
	touch $@

# Stage targets for LEVEL
.PHONY: synth floorplan grid scan place views timing flow-ci check-floorplan check-routed-floorplan check-bumps early equiv clean-level

synth: build/$(LEVEL)/synth/synth.v
floorplan: build/$(LEVEL)/floorplan.odb
grid: build/$(LEVEL)/grid.odb
scan: build/$(LEVEL)/scan.odb
place: build/$(LEVEL)/place.odb
views: build/hiz_tile/views.done
timing: build/$(LEVEL)/place_timing.txt

# Both levels as far as the flow goes
flow-ci: $(foreach level,$(LEVELS),build/$(level)/place_timing.txt)
	$(PYTHON) scripts/flow_gate.py --stage place --min-slack $(PLACED_SLACK_LIMIT) $(LEVELS)
	$(MAKE) check-floorplan early equiv

# Floorplan and scan targets on the placed design
check-floorplan: $(foreach level,$(LEVELS),build/$(level)/stitch.def)
	for level in $(LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --def build/$$level/stitch.def --chains build/$$level/stitch_chains.txt; \
	done

# The routed tile against its outline: utilization within a point of the target, and the aspect ratio
check-routed-floorplan: build/hiz_tile/final/final.def
	$(PYTHON) scripts/check_floorplan.py --level hiz_tile --def $< --routed

# The bump sources of the top's power table against the routed top's M9 straps
check-bumps: build/euphorbia_hiz/final/final.def
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/euphorbia_hiz.toml --check

# The floorplan check on bad inputs: a pin on the wrong edge and a lost chain
check-floorplan-bad: build/hiz_tile/stitch.def
	! $(PYTHON) scripts/check_floorplan.py --level hiz_tile --def tests/cases/tile_pin_on_north_edge.def
	grep -v '^7 ' build/hiz_tile/stitch_chains.txt > build/hiz_tile/chains_without_7.txt
	! $(PYTHON) scripts/check_floorplan.py --level hiz_tile --def build/hiz_tile/stitch.def --chains build/hiz_tile/chains_without_7.txt

# Constraints and taps before routing
early: $(foreach level,$(LEVELS),build/$(level)/stitch.def)
	for level in $(LEVELS); do \
	  signoff run -j $(THREADS) signoff/$$level.toml --early build/$$level/stitch.def --out build/early/$$level; \
	done

# Last netlist of the flow against the RTL
# Each level is proved in three steps: the RTL against the stitched netlist, the last one before the clock tree,
# that netlist against the one with the clock gates copied, and that one against the routed one, the last two
# register by register. The clock tree stage copies clock gates, and the search from the RTL finds no relation for
# the registers behind the copies; later repairs may rebuild a copy's enable logic apart from its original's.
EQUIV_MIDDLE ?= stitch.v
EQUIV_SPLIT ?= split.v
EQUIV_NETLIST ?= final/final.v
EQUIV_RESULTS := $(foreach level,$(LEVELS),build/equiv/$(level)/result.txt)

# The RTL ties the scan outputs low, so they come off both sides of the first step. At the top the tiles' scan
# inputs are tied low in the copy of the netlist, because the tile's own proof shows that it ignores them while
# scan_en is low.
SCAN_OUTPUTS := scan_out
hiz_tile_TIED_PINS :=
euphorbia_hiz_TIED_PINS := scan_in

# Copy a netlist for the first step: $(1) level, $(2) netlist, $(3) copy
define copy_netlist
	perl -0777 -pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$end) = ($$1, $$2, $$3); \
	  for my $$port (qw($(SCAN_OUTPUTS))) { $$ports =~ s/\s*\b$$port\b\s*,?// } $$ports =~ s/,\s*$$//; "$$head$$ports$$end"}sme; \
	  for my $$port (qw($(SCAN_OUTPUTS))) { s{^(\s*)output(\s+\[\d+:\d+\])?\s+$$port;}{$$1wire$$2 $$port;}m } \
	  for my $$pin (qw($($(1)_TIED_PINS))) { s{(\.$$pin\()([^()]*)(\))}{my ($$open, $$bits, $$close) = ($$1, $$2, $$3); \
	  $$bits =~ s/[^{},\s]+/1'"'"'b0/g; "$$open$$bits$$close"}ge }' $(2) > $(3)
	@if grep -Eq '^\s*output\b.*\b($(subst $() ,|,$(SCAN_OUTPUTS)))\b' $(3); then echo "A scan output is still in $(3)"; exit 1; fi
endef

# Prove one level: $(1) level, $(2) stitched netlist, $(3) last netlist, $(4) run folder, $(5) step on the copies
# The middle step proves the clock gate copies that the clock tree stage makes (build/LEVEL/split.v, written
# before any repair) against the stitched netlist, and the last step the routed netlist against that one.
define prove_level
	@rm -rf $(4) && mkdir -p $(4)/rtl/in $(4)/clones/in $(4)/layout/in
	@echo "Writing the reference of $(1) and the copies of $(2), build/$(1)/$(EQUIV_SPLIT) and $(3)"
	$(call write_reference,$(1),$(4)/rtl/in/reference.v)
	$(call copy_netlist,$(1),$(2),$(4)/rtl/in/netlist.v)
	cp -r build/$(1)/synth/stages $(4)/rtl/in/stages
	cp $(2) $(4)/clones/in/golden.v
	cp build/$(1)/$(EQUIV_SPLIT) $(4)/clones/in/netlist.v
	cp build/$(1)/$(EQUIV_SPLIT) $(4)/layout/in/golden.v
	cp $(3) $(4)/layout/in/netlist.v
	$(5)
	$(call write_job,$(1),$(EQUIV_JOB),$(4)/rtl/job.yaml)
	$(call write_job,$(1),$(EQUIV_LAYOUT_JOB),$(4)/clones/job.yaml)
	$(call write_job,$(1),$(EQUIV_LAYOUT_JOB),$(4)/layout/job.yaml)
	@echo "Step 1 of 3: the RTL of $(1) against $(2)"
	$(call run_equivalence,$(4)/rtl,$(1) from the RTL to $(2))
	@echo "Step 2 of 3: $(2) against build/$(1)/$(EQUIV_SPLIT), with the copied clock gates"
	$(call run_equivalence,$(4)/clones,$(1) from $(2) to build/$(1)/$(EQUIV_SPLIT))
	@echo "Step 3 of 3: build/$(1)/$(EQUIV_SPLIT) against $(3)"
	$(call run_equivalence,$(4)/layout,$(1) from build/$(1)/$(EQUIV_SPLIT) to $(3))
endef

equiv: $(EQUIV_RESULTS)

$(EQUIV_RESULTS): build/equiv/%/result.txt: build/%/$(EQUIV_MIDDLE) build/%/$(EQUIV_SPLIT) build/%/$(EQUIV_NETLIST) \
		$$($$*_FILE_LIST) $$(call rtl_files,$$*) $(EQUIV_JOB) $(EQUIV_LAYOUT_JOB) tools/tools.mk
	@echo "== Equivalence of $*"
	$(call prove_level,$*,build/$*/$(EQUIV_MIDDLE),build/$*/$(EQUIV_NETLIST),$(@D))
	cat $(@D)/rtl/run.log $(@D)/clones/run.log $(@D)/layout/run.log > $@

# Faulty input, which must fail: the first BREAK_GATE becomes BREAK_INTO in the copy of LEVEL's stitched netlist
# (BREAK_STEP=rtl), netlist with the copied clock gates (BREAK_STEP=clones) or last netlist (BREAK_STEP=layout)
BREAK_GATE ?= AND2x2_ASAP7_75t_R
BREAK_INTO ?= OR2x2_ASAP7_75t_R
BREAK_STEP ?= layout
.PHONY: equiv-broken
equiv-broken: build/$(LEVEL)/$(EQUIV_MIDDLE) build/$(LEVEL)/$(EQUIV_NETLIST)
	@echo "== Equivalence of $(LEVEL) with one gate changed before the $(BREAK_STEP) step"
	$(call prove_level,$(LEVEL),build/$(LEVEL)/$(EQUIV_MIDDLE),build/$(LEVEL)/$(EQUIV_NETLIST),build/equiv/$(LEVEL)_broken,\
	  $(call break_gate,build/equiv/$(LEVEL)_broken/$(BREAK_STEP)/in/netlist.v))

# Change the function of one gate: $(1) netlist copy
define break_gate
	perl -i -pe 'if (!$$done && s/^(\s*)$(BREAK_GATE)(\s+)(\S+)/$$1$(BREAK_INTO)$$2$$3/) { $$done = 1; \
	  print STDERR "Changed $$3 to $(BREAK_INTO)\n" } END { die "No $(BREAK_GATE) in $(1)\n" unless $$done }' $(1)
endef

# Continuous integration: the README's test command
CI_JOBS ?= 4
.PHONY: ci ci-model ci-signoff ci-flow signoff

ci:
	$(MAKE) ci-model
	$(MAKE) -j2 --output-sync=target ci-signoff ci-flow

ci-model:
	@echo "== Reference model tests"
	$(PYTHON) -m pytest -q tests/test_model.py
	@echo "== Own checks on written inputs"
	$(PYTHON) -m pytest -q tests/test_checks.py

ci-signoff:
	@echo "== Sign-off of the sources, bench and mutants"
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/signoff-$$level; \
	done
	@echo "== Sign-off of the ECO's patched sources and bench"
	$(MAKE) eco-src
	signoff run signoff/euphorbia_hiz_$(ECO_NAME).toml --only lock,design,bench -j $(CI_JOBS) --out build/ci/signoff-$(ECO_NAME)

ci-flow: $(foreach level,$(LEVELS),build/$(level)/final/final.odb build/$(level)/place_timing.txt)
	@echo "== Flow results against the pending list"
	$(PYTHON) scripts/flow_gate.py $(LEVELS)
	$(PYTHON) scripts/flow_gate.py --stage place --min-slack $(PLACED_SLACK_LIMIT) $(LEVELS)
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),build/$(level)/final/final.v)
	$(MAKE) check-floorplan check-routed-floorplan check-bumps early equiv

# Every level from a clean checkout to GDS, the whole sign-off and the project's own checks, then the ECO of
# release 1.1 on the routed top, its sign-off and its own checks
# SIGNOFF_FLAGS=--release applies the release bars to the whole sign-off runs.
SIGNOFF_FLAGS ?=
signoff: $(foreach level,$(LEVELS),build/$(level)/final/final.gds)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) check-floorplan check-routed-floorplan check-bumps equiv dft || status=1; \
	$(MAKE) LEVEL=hiz_tile clock-report || status=1; \
	$(MAKE) LEVEL=euphorbia_hiz clock-report flat-timing || status=1; \
	$(PYTHON) scripts/flow_gate.py $(LEVELS) || status=1; \
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(LEVELS),build/$(level)/final/final.v) || status=1; \
	$(PYTHON) scripts/ir_sum.py build/signoff/hiz_tile build/signoff/euphorbia_hiz || status=1; \
	$(MAKE) eco-gds THREADS=$(THREADS) || status=1; \
	signoff run signoff/euphorbia_hiz_$(ECO_NAME).toml -j $(CI_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(PYTHON) scripts/ir_sum.py build/signoff/hiz_tile build/signoff/euphorbia_hiz_$(ECO_NAME) || status=1; \
	exit $${status:-0}

include flow/dft.mk
include flow/backend.mk
include flow/eco.mk

clean-level:
	rm -rf build/$(LEVEL)

endif
