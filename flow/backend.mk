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

# Hand-off views of both levels in build/handoff/LEVEL, with a manifest, and the virus activity of the block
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
flat-timing: build/$(LEVEL)/reports/flat_timing.txt
backend: gds picture clock-report
