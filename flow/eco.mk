# Functional ECO on the routed top of release 1.0

include tools/eco.mk

ECO_NAME := eco1
ECO := build/$(ECO_NAME)
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_START := build/euphorbia_hiz/final/final.odb
ECO_SOURCES = $(ECO_PATCH) rtl/euphorbia_hiz.f rtl/euphorbia_hiz_sim.f $(call rtl_files,euphorbia_hiz) \
	$(wildcard rtl/models/*.sv tb/*.sv tb/*.f)

# Copy the RTL and the bench and apply the patch
$(ECO)/src.sum: FORCE
	$(call content_sum,$(ECO_SOURCES))

$(ECO)/src/euphorbia_hiz.f: $(ECO)/src.sum
	@echo "== Patched sources of $(ECO_NAME)"
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's|^rtl/|$(@D)/rtl/|' rtl/euphorbia_hiz_sim.f > $(@D)/euphorbia_hiz_sim.f
	sed -e 's|^rtl/|$(@D)/rtl/|' rtl/euphorbia_hiz.f > $@

$(ECO)/src/euphorbia_hiz_sim.f: $(ECO)/src/euphorbia_hiz.f ;

.PHONY: eco-src
eco-src: $(ECO)/src/euphorbia_hiz.f

# Synthesize the patched RTL as the top was synthesized
$(ECO)/synth.sum: $(ECO)/src/euphorbia_hiz.f $(euphorbia_hiz_NEEDS) FORCE
	$(call content_sum,$(ECO)/src.sum constraints/euphorbia_hiz/flow.sdc $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk \
	  $(euphorbia_hiz_MACRO_LIBS),$(euphorbia_hiz_TOP) $(euphorbia_hiz_BLACKBOXES))

$(ECO)/synth/synth.v: $(ECO)/synth.sum
	@echo "== Synthesis of the patched top"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call run_eco_synthesis,$(ECO)/src/euphorbia_hiz.f,$(@D))

.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v

# Patch of the routed top: the registers and kit cells added, the inputs whose cones changed and the gates
# copied from the patched netlist, and the gates left without loads
ECO_LIBS = $(LIBERTY_SLOW) $(euphorbia_hiz_MACRO_LIBS)
$(ECO)/patch.tcl: $(ECO)/synth/synth.v build/euphorbia_hiz/synth/synth.v build/euphorbia_hiz/final/final.v scripts/eco_cones.py
	@echo "== Cones of $(ECO_NAME)"
	$(PYTHON) scripts/eco_cones.py --old build/euphorbia_hiz/synth/synth.v --new $(ECO)/synth/synth.v \
	  --layout build/euphorbia_hiz/final/final.v --lib $(ECO_LIBS) --skip-port 'scan_out*' --skip-pin 'u_tile_*/scan_in*' \
	  --prefix $(ECO_NAME) --out $@ --report $(ECO)/cones.txt

# Apply the patch to the routed top, place and route the new cells, fill and extract
$(ECO)/final.sum: $(ECO_START) $(ECO)/patch.tcl FORCE
	$(call content_sum,$(filter-out FORCE,$^) flow/setup.tcl flow/euphorbia_hiz/settings.tcl flow/euphorbia_hiz/backend.tcl constraints/euphorbia_hiz/flow.sdc flow/eco.tcl tools/backend.mk)

$(ECO)/final/final.odb: $(ECO)/final.sum
	@echo "== ECO of the routed top"
	$(call run_layout,euphorbia_hiz,flow/eco.tcl,$(ECO)/logs/eco.log,ECO_DIR=$(ECO) ROUTED_REPAIR="$(ROUTED_REPAIR)")

$(ECO)/final/final.def $(ECO)/final/final.v $(ECO)/final/final.spef: $(ECO)/final/final.odb ;

# Stream-out, with the tile's GDS of the release
$(ECO)/gds.sum: $(ECO)/final/final.def build/hiz_tile/final/final.gds FORCE
	$(call content_sum,$< $(euphorbia_hiz_GDS_BLOCKS) $(euphorbia_hiz_GDS_LEFS) flow/gds.py)

$(ECO)/final/final.gds: $(ECO)/gds.sum
	@echo "== Stream-out of $(ECO_NAME)"
	$(PYTHON) flow/gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --def $(ECO)/final/final.def \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(euphorbia_hiz_GDS_LEFS) \
	  --cells $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --blocks $(euphorbia_hiz_GDS_BLOCKS) --empty 'fakeram.*' --out $@ 2>&1 | tee $(ECO)/logs/gds.log

.PHONY: eco eco-gds
eco: $(ECO)/final/final.odb
eco-gds: $(ECO)/final/final.gds

# Pictures of the ECO from its GDS: the die with each group of added cells framed, and a close view of each group
.PHONY: eco-picture
eco-picture: $(ECO)/final/final.gds build/euphorbia_hiz/final/final.def scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --start build/euphorbia_hiz/final/final.def --eco $(ECO)/final/final.def \
	  --gds $(ECO)/final/final.gds --lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --out $(ECO)/final/$(ECO_NAME)

# Equivalence in two steps: the patched RTL against its synthesized netlist, and that netlist against the routed
# netlist of the ECO, with scan held off
$(ECO)/equiv/result.txt: $(ECO)/synth/synth.v $(ECO)/final/final.v $(EQUIV_JOB) $(EQUIV_ECO_JOB) tools/tools.mk tools/eco.mk
	@echo "== Equivalence of $(ECO_NAME)"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl/in $(@D)/layout/in
	$(call write_eco_reference,$(ECO)/src/euphorbia_hiz.f,$(@D)/rtl/in/reference.v)
	$(call copy_netlist,euphorbia_hiz,$(ECO)/synth/synth.v,$(@D)/rtl/in/netlist.v)
	cp -r $(ECO)/synth/stages $(@D)/rtl/in/stages
	$(call copy_netlist,euphorbia_hiz,$(ECO)/synth/synth.v,$(@D)/layout/in/golden.v)
	$(call copy_netlist,euphorbia_hiz,$(ECO)/final/final.v,$(@D)/layout/in/netlist.v)
	$(call write_job,euphorbia_hiz,$(EQUIV_JOB),$(@D)/rtl/job.yaml)
	$(call write_job,euphorbia_hiz,$(EQUIV_ECO_JOB),$(@D)/layout/job.yaml)
	@echo "Step 1 of 2: the patched RTL against $(ECO)/synth/synth.v"
	$(call run_equivalence,$(@D)/rtl,the patched RTL to $(ECO)/synth/synth.v)
	@echo "Step 2 of 2: $(ECO)/synth/synth.v against $(ECO)/final/final.v"
	$(call run_equivalence,$(@D)/layout,$(ECO)/synth/synth.v to $(ECO)/final/final.v)
	cat $(@D)/rtl/run.log $(@D)/layout/run.log > $@

# Scan shift, capture and reset X simulations of the ECO's routed netlist, with the tile's netlists of the release
# The simulator has no model of the fill and tap cells, which have no pins, so they come off a copy of the netlist.
$(ECO)/dft/netlist.v: $(ECO)/final/final.v
	@mkdir -p $(@D)
	grep -Ev '^\s*(FILLER|TAPCELL)\w*\s+\S+\s*\(\);$$' $< > $@

$(ECO)/dft/shift/result.txt: $(ECO)/dft/netlist.v build/hiz_tile/stitch.v $(euphorbia_hiz_SHIFT_SOURCES) scripts/scan_shift_sim.py
	@echo "== Scan shift simulation of $(ECO_NAME)"
	$(PYTHON) scripts/scan_shift_sim.py --level euphorbia_hiz --bench euphorbia_hiz_shift_tb --sources $(euphorbia_hiz_SHIFT_SOURCES) \
	  --netlist $(ECO)/dft/netlist.v --chains build/euphorbia_hiz/stitch_chains.txt \
	  --block-netlist build/hiz_tile/stitch.v --block-chains build/hiz_tile/stitch_chains.txt \
	  --out $(@D) --simulator "$(SIM_BENCH)"

$(ECO)/dft/capture/result.txt: $(ECO)/dft/netlist.v build/hiz_tile/stitch.v $(CAPTURE_SOURCES) scripts/capture_sim.py scripts/scan_shift_sim.py
	@echo "== Capture simulation of $(ECO_NAME)"
	$(PYTHON) scripts/capture_sim.py --bench euphorbia_hiz_capture_tb --sources $(CAPTURE_SOURCES) \
	  --netlist $(ECO)/dft/netlist.v --chains build/euphorbia_hiz/stitch_chains.txt \
	  --block-netlist build/hiz_tile/stitch.v --block-chains build/hiz_tile/stitch_chains.txt \
	  --out $(@D) --simulator "$(SIM_BENCH)"

$(ECO)/dft/xcheck/result.txt: $(ECO)/src/euphorbia_hiz.f $(euphorbia_hiz_XCHECK_SOURCES) scripts/xcheck.py scripts/scan_shift_sim.py
	@echo "== Reset X check of the patched RTL"
	$(call run_xcheck,euphorbia_hiz,$(@D),--file-list $<)

$(ECO)/dft/xcheck_netlist/result.txt: $(ECO)/dft/netlist.v $(euphorbia_hiz_XCHECK_BLOCKS) $(euphorbia_hiz_XCHECK_SOURCES) \
		scripts/xcheck.py scripts/scan_shift_sim.py
	@echo "== Reset X check of the $(ECO_NAME) netlist"
	$(call run_xcheck,euphorbia_hiz,$(@D),--netlist $< $(addprefix --netlist ,$(euphorbia_hiz_XCHECK_BLOCKS)))

# Clock insertion and skew, and flat timing with every tile copy, on the ECO's layout
$(ECO)/reports/clock.txt: $(ECO)/final/final.odb build/hiz_tile/reports/clock.txt scripts/clock_report.tcl
	@echo "== Clock report of $(ECO_NAME)"
	for corner in slow fast typical; do \
	  $(call run_layout,euphorbia_hiz,scripts/clock_report.tcl,$(ECO)/logs/clock_$$corner.log,BUILD=$(ECO) STAGE=final/final CORNER=$$corner); \
	done
	cat $(ECO)/reports/clock_final_{slow,fast,typical}.txt > $@

$(ECO)/reports/flat_timing.txt: $(ECO)/final/final.odb build/hiz_tile/final/final.odb scripts/flat_timing.tcl
	@echo "== Flat timing of $(ECO_NAME)"
	@rm -f $@
	for mode in func capture shift; do \
	  for corner in slow fast; do \
	    $(call run_layout,euphorbia_hiz,scripts/flat_timing.tcl,$(ECO)/logs/flat_$${mode}_$$corner.log,BUILD=$(ECO) MODE=$$mode CORNER=$$corner REPORT=$@); \
	  done; \
	done

$(ECO)/reports/flat_timing.verdict: $(ECO)/reports/flat_timing.txt scripts/check_flat_timing.py
	$(PYTHON) scripts/check_flat_timing.py $< --level euphorbia_hiz | tee $@.partial
	mv $@.partial $@

.PHONY: eco-equiv eco-dft eco-checks
eco-equiv: $(ECO)/equiv/result.txt
eco-dft: $(ECO)/dft/shift/result.txt $(ECO)/dft/capture/result.txt $(ECO)/dft/xcheck/result.txt $(ECO)/dft/xcheck_netlist/result.txt

# The project's own checks of the ECO layout
eco-checks: $(ECO)/final/final.gds eco-equiv eco-dft $(ECO)/reports/clock.txt $(ECO)/reports/flat_timing.verdict
	# The rows' utilization before routing was judged on the released layout, and the ECO's DEF is filled
	$(PYTHON) scripts/check_floorplan.py --level euphorbia_hiz --def $(ECO)/final/final.def --chains build/euphorbia_hiz/stitch_chains.txt \
	  --skip utilization
	$(PYTHON) scripts/bump_sources.py --def $(ECO)/final/final.def --config signoff/euphorbia_hiz_eco1.toml --check
	$(PYTHON) scripts/slvt_share.py $(ECO)/final/final.v build/hiz_tile/final/final.v

# Faulty inputs, each of which must fail: the cones of the released netlist against its own layout, which hold no
# change, and the routed ECO netlist with one gate changed before the second equivalence step
.PHONY: eco-cones-bad eco-equiv-broken
eco-cones-bad: build/euphorbia_hiz/synth/synth.v build/euphorbia_hiz/final/final.v
	@mkdir -p $(ECO)/bad
	@if $(PYTHON) scripts/eco_cones.py --old build/euphorbia_hiz/synth/synth.v --new build/euphorbia_hiz/synth/synth.v \
	  --layout build/euphorbia_hiz/final/final.v --lib $(ECO_LIBS) --skip-port 'scan_out*' --skip-pin 'u_tile_*/scan_in*' \
	  --out $(ECO)/bad/patch.tcl --report $(ECO)/bad/cones.txt; then \
	  echo "FAIL: a patch was written with no change"; exit 1; \
	else \
	  echo "pass: no patch without a change"; \
	fi

eco-equiv-broken: $(ECO)/equiv/result.txt
	@rm -rf $(ECO)/equiv_broken && mkdir -p $(ECO)/equiv_broken/in
	cp $(ECO)/equiv/layout/job.yaml $(ECO)/equiv_broken/
	cp $(ECO)/equiv/layout/in/golden.v $(ECO)/equiv/layout/in/netlist.v $(ECO)/equiv_broken/in/
	$(call break_gate,$(ECO)/equiv_broken/in/netlist.v)
	@if (cd $(ECO)/equiv_broken && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1); then \
	  echo "FAIL: the ECO's equivalence passed with a gate changed"; exit 1; \
	else \
	  echo "pass: the ECO's equivalence failed with a gate changed ($$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO)/equiv_broken/run.log))"; \
	fi

# Hand-off views of release 1.1 in build/handoff-1.1: the tile's of release 1.0 and the top's from the ECO database
# The view scripts run in a copy of the project's root by links, in which build/euphorbia_hiz/final is the ECO's
# and rtl/ and tb/ are the patched copies, so that build/ keeps the views of release 1.0.
ECO_ROOT := $(ECO)/root
ECO_HANDOFF := build/handoff-1.1
$(ECO_ROOT)/done: $(ECO)/final/final.odb $(ECO)/src/euphorbia_hiz.f
	rm -rf $(ECO_ROOT) && mkdir -p $(ECO_ROOT)/build/euphorbia_hiz
	for entry in Makefile constraints design.json designs eco flow model scripts signoff tests tools; do \
	  ln -sfn $(CURDIR)/$$entry $(ECO_ROOT)/$$entry; \
	done
	ln -sfn $(CURDIR)/$(ECO)/src/rtl $(ECO_ROOT)/rtl
	ln -sfn $(CURDIR)/$(ECO)/src/tb $(ECO_ROOT)/tb
	ln -sfn $(CURDIR)/build/hiz_tile $(ECO_ROOT)/build/hiz_tile
	ln -sfn $(CURDIR)/$(ECO)/final $(ECO_ROOT)/build/euphorbia_hiz/final
	touch $@

$(ECO_ROOT)/views.done: $(ECO_ROOT)/done flow/block_views.tcl flow/handoff.tcl flow/handoff_sdc.tcl
	@echo "== Views of the routed top of $(ECO_NAME)"
	for corner in slow fast typical; do \
	  cd $(ECO_ROOT) && $(call run_layout,euphorbia_hiz,flow/block_views.tcl,build/euphorbia_hiz/logs/routed_views_$$corner.log,CORNER=$$corner); \
	  cd $(CURDIR); \
	done
	cd $(ECO_ROOT) && $(call run_layout,euphorbia_hiz,flow/handoff.tcl,build/euphorbia_hiz/logs/handoff.log,OUT=build/euphorbia_hiz/handoff/netlist_pg.v)
	for mode in $(MODES); do \
	  cd $(ECO_ROOT) && $(call run_layout,euphorbia_hiz,flow/handoff_sdc.tcl,build/euphorbia_hiz/logs/handoff_sdc_$$mode.log,MODE=$$mode OUT=build/euphorbia_hiz/handoff/$$mode.sdc); \
	  cd $(CURDIR); \
	done
	cd $(ECO_ROOT) && OUT=build/activity THREADS=$(THREADS) scripts/virus_activity.sh
	touch $@

.PHONY: eco-handoff
eco-handoff: $(ECO_ROOT)/views.done $(ECO)/final/final.gds build/hiz_tile/final/final.gds build/hiz_tile/views/routed.done \
		build/hiz_tile/handoff/netlist_pg.v build/hiz_tile/handoff/sdc.done
	@echo "== Hand-off views of release 1.1"
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)/hiz_tile $(ECO_HANDOFF)/euphorbia_hiz
	cp build/hiz_tile/final/final.gds $(ECO_HANDOFF)/hiz_tile/hiz_tile.gds
	cp build/hiz_tile/views/hiz_tile.lef $(ECO_HANDOFF)/hiz_tile/hiz_tile.lef
	for corner in slow typical fast; do cp build/hiz_tile/views/hiz_tile_$$corner.lib $(ECO_HANDOFF)/hiz_tile/; done
	cp build/hiz_tile/final/final.v $(ECO_HANDOFF)/hiz_tile/hiz_tile.v
	cp build/hiz_tile/handoff/netlist_pg.v $(ECO_HANDOFF)/hiz_tile/hiz_tile_pg.v
	cp build/hiz_tile/final/final.spef $(ECO_HANDOFF)/hiz_tile/hiz_tile.spef
	for mode in $(MODES); do cp build/hiz_tile/handoff/$$mode.sdc $(ECO_HANDOFF)/hiz_tile/hiz_tile_$$mode.sdc; done
	cp $(ECO)/final/final.gds $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz.gds
	cp $(ECO_ROOT)/build/euphorbia_hiz/views/euphorbia_hiz.lef $(ECO_HANDOFF)/euphorbia_hiz/
	for corner in slow typical fast; do cp $(ECO_ROOT)/build/euphorbia_hiz/views/euphorbia_hiz_$$corner.lib $(ECO_HANDOFF)/euphorbia_hiz/; done
	cp $(ECO)/final/final.v $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz.v
	cp $(ECO_ROOT)/build/euphorbia_hiz/handoff/netlist_pg.v $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz_pg.v
	cp $(ECO)/final/final.spef $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz.spef
	for mode in $(MODES); do cp $(ECO_ROOT)/build/euphorbia_hiz/handoff/$$mode.sdc $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz_$$mode.sdc; done
	cp $(ECO_ROOT)/build/activity/virus.vcd $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz_virus.vcd
	cp $(ECO_ROOT)/build/activity/window.txt $(ECO_HANDOFF)/euphorbia_hiz/euphorbia_hiz_virus_window.txt
	$(PYTHON) scripts/handoff_manifest.py $(ECO_HANDOFF) --levels $(LEVELS) \
	  --release "release 1.1: the top is the functional ECO $(ECO_NAME) ($(ECO_PATCH), flow/eco.tcl) on the routed top of release 1.0; the tile is release 1.0's"
