# Back-end stages

include tools/backend.mk

OPENROAD ?= openroad
CTS_FROM ?= stitch
BACKEND_COMMON = $(LAYOUT_COMMON) flow/$*/backend.tcl

# Blocks and macros of the top, for the stream-out
euphorbia_hiz_GDS_BLOCKS := build/hiz_tile/final/final.gds
euphorbia_hiz_GDS_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef build/hiz_tile/views/hiz_tile.lef
hiz_tile_GDS_BLOCKS :=
hiz_tile_GDS_LEFS :=

# The top takes the views of the routed tile
euphorbia_hiz_NEEDS := build/hiz_tile/views/routed.done

# Clock tree with timing repair
build/%/cts.sum: build/%/$(CTS_FROM).odb FORCE
	$(call content_sum,$< $(BACKEND_COMMON) flow/cts.tcl)

build/%/cts.odb: build/%/cts.sum
	@echo "== Clock tree of $*"
	$(call run_layout,$*,flow/cts.tcl,build/$*/logs/cts.log,FROM=$(CTS_FROM))

# Global routing with timing repair
build/%/groute.sum: build/%/cts.odb FORCE
	$(call content_sum,$< $(BACKEND_COMMON) flow/route.tcl)

build/%/groute.odb: build/%/groute.sum
	@echo "== Global routing of $*"
	$(call run_layout,$*,flow/route.tcl,build/$*/logs/groute.log,STEP=global)

# Detailed routing
build/%/route.sum: build/%/groute.odb FORCE
	$(call content_sum,$< $(BACKEND_COMMON) flow/route.tcl tools/backend.mk)

build/%/route.odb: build/%/route.sum
	@echo "== Detailed routing of $*"
	$(call run_layout,$*,flow/route.tcl,build/$*/logs/route.log,STEP=detailed ROUTED_REPAIR="$(ROUTED_REPAIR)")

# Fill, final checks and extraction
build/%/final.sum: build/%/route.odb FORCE
	$(call content_sum,$< $(BACKEND_COMMON) flow/finish.tcl)

build/%/final/final.odb: build/%/final.sum
	@echo "== Finish of $*"
	$(call run_layout,$*,flow/finish.tcl,build/$*/logs/finish.log)

build/%/final/final.def build/%/final/final.v build/%/final/final.spef: build/%/final/final.odb ;

# The netlist with the copied clock gates, before any repair, for the equivalence check
build/%/split.v: build/%/cts.odb ;

# Stream-out, with each block's own GDS placed unchanged
build/%/gds.sum: build/%/final/final.def $$($$*_GDS_BLOCKS) FORCE
	$(call content_sum,$< $($*_GDS_BLOCKS) $($*_GDS_LEFS) flow/gds.py)

build/%/final/final.gds: build/%/gds.sum
	@echo "== Stream-out of $*"
	$(PYTHON) flow/gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --def build/$*/final/final.def \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $($*_GDS_LEFS) \
	  --cells $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --blocks $($*_GDS_BLOCKS) --empty 'fakeram.*' --out $@ 2>&1 | tee build/$*/logs/gds.log

# Picture of each routed level
define picture_rule
build/$(1)/final/$(1).png: build/$(1)/final/final.def flow/picture.tcl
	@echo "== Picture of $(1)"
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl 2>&1 | tee build/$(1)/logs/picture.log
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

# Views of a routed level, one corner a session: the top takes the tile's, and the hand-off both
build/%/views/routed.sum: build/%/final/final.odb FORCE
	$(call content_sum,$< build/$*/final/final.spef flow/block_views.tcl flow/setup.tcl constraints/$*/flow.sdc)

build/%/views/routed.done: build/%/views/routed.sum
	@echo "== Views of the routed $*"
	for corner in slow fast typical; do \
	  $(call run_layout,$*,flow/block_views.tcl,build/$*/logs/routed_views_$$corner.log,CORNER=$$corner); \
	done
	touch $@

# Clock insertion and skew of a stage at each corner
build/%/reports/clock.txt: build/%/final/final.odb $$(if $$($$*_GDS_BLOCKS),build/hiz_tile/reports/clock.txt) scripts/clock_report.tcl
	@echo "== Clock report of $*"
	for corner in slow fast typical; do \
	  $(call run_layout,$*,scripts/clock_report.tcl,build/$*/logs/clock_$$corner.log,STAGE=final/final CORNER=$$corner); \
	done
	cat build/$*/reports/clock_final_{slow,fast,typical}.txt > $@

# Flat timing of both levels by mode and corner
build/%/reports/flat_timing.txt: build/%/final/final.odb $$(if $$($$*_GDS_BLOCKS),build/hiz_tile/final/final.odb) scripts/flat_timing.tcl
	@echo "== Flat timing of $*"
	@rm -f $@
	for mode in func capture shift; do \
	  for corner in slow fast; do \
	    $(call run_layout,$*,scripts/flat_timing.tcl,build/$*/logs/flat_$${mode}_$$corner.log,MODE=$$mode CORNER=$$corner REPORT=$@); \
	  done; \
	done

# The verdict on the whole report: every mode at both corners must meet setup and hold
build/%/reports/flat_timing.verdict: build/%/reports/flat_timing.txt scripts/check_flat_timing.py
	$(PYTHON) scripts/check_flat_timing.py $< --level $* | tee $@.partial
	mv $@.partial $@

# The tile's timing abstract against flat timing, at the paths across the tile copies' edges, by mode and corner
build/euphorbia_hiz/reports/boundary.txt: build/euphorbia_hiz/final/final.odb build/hiz_tile/final/final.odb \
		scripts/flat_timing.tcl scripts/boundary_abstract.tcl scripts/boundary_timing.tcl scripts/boundary_compare.py
	@echo "== Tile abstract against flat timing"
	@rm -f $@ $@.lines
	for mode in func capture shift; do \
	  for corner in slow fast; do \
	    $(call run_layout,euphorbia_hiz,scripts/boundary_abstract.tcl,build/euphorbia_hiz/logs/boundary_abstract_$${mode}_$$corner.log,MODE=$$mode CORNER=$$corner BOUNDARY=$@.lines); \
	    $(call run_layout,euphorbia_hiz,scripts/flat_timing.tcl,build/euphorbia_hiz/logs/boundary_flat_$${mode}_$$corner.log,MODE=$$mode CORNER=$$corner BOUNDARY=$@.lines REPORT=$@.flat); \
	  done; \
	done
	$(PYTHON) scripts/boundary_compare.py $@.lines | tee $@

.PHONY: abstract-accuracy
abstract-accuracy: build/euphorbia_hiz/reports/boundary.txt

# The flat timing on a bad input: only the first tile copy's parasitics are read, which must stop the run
.PHONY: flat-timing-bad
flat-timing-bad: build/euphorbia_hiz/final/final.odb build/hiz_tile/final/final.odb scripts/flat_timing.tcl
	@mkdir -p build/bad
	sed 's/    foreach name \$$names {/    foreach name [lrange $$names 0 0] {/' scripts/flat_timing.tcl > build/bad/flat_timing_one_copy.tcl
	@if $(call run_layout,euphorbia_hiz,build/bad/flat_timing_one_copy.tcl,build/bad/flat_timing_one_copy.log,MODE=func CORNER=slow REPORT=build/bad/flat_timing.txt); then \
	  echo "FAIL: flat timing passed with seven tile copies unannotated"; exit 1; \
	else \
	  grep -q "loaded drivers have no parasitics" build/bad/flat_timing_one_copy.log && echo "pass: flat timing stopped on the unannotated copies"; \
	fi

# The flat timing on a bad input: both clocks' periods 20 and 40 ps shorter in a copy of the functional constraints,
# which must give negative setup slack and fail the verdict
.PHONY: flat-timing-tight
flat-timing-tight: build/euphorbia_hiz/final/final.odb build/hiz_tile/final/final.odb scripts/flat_timing.tcl scripts/check_flat_timing.py
	@mkdir -p build/bad && rm -f build/bad/flat_timing_tight.txt
	sed -e 's/-period 714 /-period 694 /' -e 's/-period 1428 /-period 1388 /' constraints/euphorbia_hiz/func.sdc > build/bad/func_tight.sdc
	grep -q -- "-period 694 " build/bad/func_tight.sdc && grep -q -- "-period 1388 " build/bad/func_tight.sdc
	sed -e 's|read_sdc constraints/$$level/$$mode.sdc|read_sdc build/bad/func_tight.sdc|' \
	  -e 's|> $$build/reports/flat_|> build/bad/flat_tight_|' scripts/flat_timing.tcl > build/bad/flat_timing_tight.tcl
	grep -q "read_sdc build/bad/func_tight.sdc" build/bad/flat_timing_tight.tcl
	test "$$(grep -c '> build/bad/flat_tight_' build/bad/flat_timing_tight.tcl)" = 2
	$(call run_layout,euphorbia_hiz,build/bad/flat_timing_tight.tcl,build/bad/flat_timing_tight.log,MODE=func CORNER=slow REPORT=build/bad/flat_timing_tight.txt)
	@if $(PYTHON) scripts/check_flat_timing.py build/bad/flat_timing_tight.txt --level euphorbia_hiz --modes func --corners slow; then \
	  echo "FAIL: the flat timing verdict passed with the clocks 3% faster"; exit 1; \
	else \
	  grep -q "setup WNS -" build/bad/flat_timing_tight.txt && echo "pass: the flat timing verdict failed on negative setup slack"; \
	fi

# Hand-off views of both levels in build/handoff/LEVEL, with a manifest, and the virus activity of the block; then
# those of release 1.1 in build/handoff-1.1, whose top is the ECO's
HANDOFF := build/handoff
MODES := func shift capture
build/%/handoff/netlist_pg.v: build/%/final/final.odb flow/handoff.tcl
	$(call run_layout,$*,flow/handoff.tcl,build/$*/logs/handoff.log,OUT=$@)

# Each mode's SDC with its references named, one session a mode
build/%/handoff/sdc.done: build/%/final/final.odb flow/handoff_sdc.tcl $$(foreach mode,$$(MODES),constraints/$$*/$$(mode).sdc)
	for mode in $(MODES); do \
	  $(call run_layout,$*,flow/handoff_sdc.tcl,build/$*/logs/handoff_sdc_$$mode.log,MODE=$$mode OUT=build/$*/handoff/$$mode.sdc); \
	done
	touch $@

.PHONY: handoff
# The virus run's activity over its power window
build/activity/virus.vcd: $$(call rtl_files,euphorbia_hiz) tb/euphorbia_hiz_tb.sv tb/hiz_ref_pkg.sv tb/activity_dump.sv \
		scripts/virus_activity.sh
	@echo "== Virus activity"
	OUT=build/activity THREADS=$(THREADS) scripts/virus_activity.sh

.PHONY: virus-activity
virus-activity: build/activity/virus.vcd

handoff: $(foreach level,$(LEVELS),build/$(level)/final/final.gds build/$(level)/views/routed.done build/$(level)/handoff/netlist_pg.v \
		build/$(level)/handoff/sdc.done) build/activity/virus.vcd
	@echo "== Hand-off views"
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/views/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  for corner in slow typical fast; do cp build/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/; done; \
	  cp build/$$level/final/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/handoff/netlist_pg.v $(HANDOFF)/$$level/$${level}_pg.v; \
	  cp build/$$level/final/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  for mode in $(MODES); do cp build/$$level/handoff/$$mode.sdc $(HANDOFF)/$$level/$${level}_$$mode.sdc; done; \
	done
	cp build/activity/virus.vcd $(HANDOFF)/euphorbia_hiz/euphorbia_hiz_virus.vcd
	cp build/activity/window.txt $(HANDOFF)/euphorbia_hiz/euphorbia_hiz_virus_window.txt
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --levels $(LEVELS)
	$(MAKE) eco-handoff

# Stage targets for LEVEL
.PHONY: cts groute route finish gds picture routed-views clock-report flat-timing backend

cts: build/$(LEVEL)/cts.odb
groute: build/$(LEVEL)/groute.odb
route: build/$(LEVEL)/route.odb
finish: build/$(LEVEL)/final/final.odb
gds: build/$(LEVEL)/final/final.gds
picture: build/$(LEVEL)/final/$(LEVEL).png
routed-views: build/hiz_tile/views/routed.done
clock-report: build/$(LEVEL)/reports/clock.txt
flat-timing: build/$(LEVEL)/reports/flat_timing.verdict
backend: gds picture clock-report

# Power and IR drop of both levels from sign-off, each level in build/ir/LEVEL; the top counts each tile copy
# with the power of the tile's run beside it, which sign-off finds by the tile's GDS, so the tile's run also
# checks LVS, which reads it. make ir-run GRID=first does the same for the first grids, in build/grid-first/build/ir.
.PHONY: ir-run
ir-run: $(foreach level,$(LEVELS),build/$(level)/final/final.gds)
	for level in $(LEVELS); do \
	  checks=power,ir; [ $$level != hiz_tile ] || checks=power,ir,lvs; \
	  signoff run signoff/$$level.toml --only $$checks -j $(CI_JOBS) --out build/ir/$$level || status=1; \
	done; \
	exit $${status:-0}

# The DRC deck again with other draws of windows, on each level's final GDS, and the windows checked over the
# whole run's draw and these, with those never drawn and how many of them lie over each macro (build/drc-draws/LEVEL.txt)
DRC_SEEDS ?= 1 2 3
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
.PHONY: drc-draws drc-windows-bad
drc-draws: $(foreach level,$(LEVELS),build/$(level)/final/final.gds)
	for level in $(LEVELS); do \
	  for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(CI_JOBS) --out build/drc-draws/$$level-seed$$seed; \
	  done; \
	done
	$(foreach level,$(LEVELS),$(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/$(level) \
	  $(foreach seed,$(DRC_SEEDS),build/drc-draws/$(level)-seed$(seed)) \
	  $(if $($(level)_GDS_LEFS),--def build/$(level)/final/final.def --lef $($(level)_GDS_LEFS)) --out build/drc-draws/$(level).txt;)

# The window count on a bad input: a run's drc folder with one window cut taken away must fail
drc-windows-bad: build/signoff/hiz_tile/report.json
	rm -rf build/bad/drc-windows && mkdir -p build/bad/drc-windows/drc
	cp build/signoff/hiz_tile/report.json build/bad/drc-windows/
	cp build/signoff/hiz_tile/drc/window*.gds build/bad/drc-windows/drc/
	rm build/bad/drc-windows/drc/window0.gds
	@if $(KLAYOUT_PYTHON) scripts/drc_windows.py build/bad/drc-windows; then \
	  echo "FAIL: the window count passed with a cut missing"; exit 1; \
	else \
	  echo "pass: the window count failed on a missing cut"; \
	fi

# IR maps of the first and the final grids at 1.25 times the virus power, from the runs of make ir-run GRID=first
# and make ir-run: for each level one picture, first grid above, on one scale, with the hot spots of each run
# outlined, and the hot spots with their registers' clock drivers and, for the first grid, the final grid's drop
# in the same place, in build/ir-maps/LEVEL-GRID.txt
IR_SCALE := 1.25
IR_FIRST := build/grid-first/build
# A tile hot spot holds pins at 80% of the worst drop or more. At the top the two mask SRAMs' own pins hold the
# VDD drop from 80% up on the first grid, so 60% brings out the spine around them too.
hiz_tile_HOT_SPOTS := --share 0.8 --spots 3
euphorbia_hiz_HOT_SPOTS := --share 0.6 --spots 4
.PHONY: ir-maps
ir-maps:
	@mkdir -p build/ir-maps
	$(foreach level,$(LEVELS),\
	  $(PYTHON) scripts/ir_hotspots.py $(IR_FIRST)/ir/$(level) --def $(IR_FIRST)/$(level)/final/final.def --scale $(IR_SCALE) \
	    $($(level)_HOT_SPOTS) --compare build/ir/$(level) --out build/ir-maps/$(level)-first.txt; \
	  $(PYTHON) scripts/ir_hotspots.py build/ir/$(level) --def build/$(level)/final/final.def --scale $(IR_SCALE) \
	    $($(level)_HOT_SPOTS) --out build/ir-maps/$(level)-final.txt;)
	$(PYTHON) scripts/ir_map.py $(IR_FIRST)/ir/hiz_tile build/ir/hiz_tile --def build/hiz_tile/final/final.def \
	  --step 1 --zoom 3 --scale $(IR_SCALE) --marks build/ir-maps/hiz_tile-first.txt build/ir-maps/hiz_tile-final.txt \
	  --out build/ir-maps/tile_ir_grids.png
	$(PYTHON) scripts/ir_map.py $(IR_FIRST)/ir/euphorbia_hiz build/ir/euphorbia_hiz --def build/euphorbia_hiz/final/final.def \
	  --step 2 --zoom 2 --scale $(IR_SCALE) --marks build/ir-maps/euphorbia_hiz-first.txt build/ir-maps/euphorbia_hiz-final.txt \
	  --out build/ir-maps/top_ir_grids.png

# The hot-spot listing on a bad input: a DEF that lacks the hot spots' cells must fail
.PHONY: ir-hotspots-bad
ir-hotspots-bad:
	@if $(PYTHON) scripts/ir_hotspots.py build/signoff/hiz_tile --def tests/cases/tile_pin_on_north_edge.def; then \
	  echo "FAIL: the hot-spot listing passed on a DEF without the hot spots' cells"; exit 1; \
	else \
	  echo "pass: the hot-spot listing failed on a DEF without the hot spots' cells"; \
	fi

# The five worst setup paths at SS and hold paths at FF over every mode: the tile alone, the top with the tile
# views and both levels flat, each session in build/records/worst-paths, with the table copied to the run records
WORST_PATHS := build/records/worst-paths
LAYOUTS ?= build
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS)/logs
	for group in tile top flat; do \
	  level=euphorbia_hiz; [ $$group != tile ] || level=hiz_tile; \
	  for mode in $(MODES); do \
	    for corner in slow fast; do \
	      $(call run_layout,$$level,scripts/worst_paths.tcl,$(WORST_PATHS)/logs/$${group}_$${mode}_$$corner.log,GROUP=$$group MODE=$$mode CORNER=$$corner LAYOUTS=$(LAYOUTS) OUT=$(WORST_PATHS)); \
	    done; \
	  done; \
	done
	$(call run_layout,euphorbia_hiz,scripts/worst_paths.tcl,$(WORST_PATHS)/logs/table.log,STEP=table OUT=$(WORST_PATHS))
	cp $(WORST_PATHS)/worst-paths.txt runs/013-worst-paths.txt

# The top's long nets, the record broadcast, the tile returns and the two links: lengths and layers, the longest
# parallel runs beside them, slack at SS and FF and an estimate of the coupled delay change, with the top's cells
# by unit at synthesis, each step in build/records/crosstalk and the list copied to runs/013. It reads the routed
# top as it stands and rebuilds nothing.
LONG_NETS := build/records/crosstalk
LONG_NETS_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(euphorbia_hiz_GDS_LEFS)
.PHONY: long-nets
long-nets: scripts/long_nets.py scripts/long_nets.tcl
	@mkdir -p $(LONG_NETS)
	$(PYTHON) scripts/long_nets.py units build/euphorbia_hiz/synth/synth.v --out $(LONG_NETS)/units.txt
	$(PYTHON) scripts/long_nets.py select build/euphorbia_hiz/final/final.def --lef $(LONG_NETS_LEFS) --out $(LONG_NETS)/nets.txt
	for corner in slow fast; do \
	  $(call run_layout,euphorbia_hiz,scripts/long_nets.tcl,$(LONG_NETS)/slack_$$corner.log,CORNER=$$corner NETS=$(LONG_NETS)/nets.txt OUT=$(LONG_NETS)/slack_$$corner.txt); \
	done
	$(PYTHON) scripts/long_nets.py report build/euphorbia_hiz/final/final.def --lef $(LONG_NETS_LEFS) \
	  --spef build/euphorbia_hiz/final/final.spef --rules $(PLATFORM)/rcx_patterns.rules --tile-views build/hiz_tile/views \
	  --slow $(LONG_NETS)/slack_slow.txt --fast $(LONG_NETS)/slack_fast.txt --units $(LONG_NETS)/units.txt \
	  --out $(LONG_NETS)/long-nets.txt
	cp $(LONG_NETS)/long-nets.txt runs/013-long-nets.txt
