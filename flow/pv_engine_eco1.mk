ECO1 := build/pv_engine_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO1_COPIED := design.json $(sort $(shell git ls-files rtl models model tb tests 2>/dev/null))
ECO1_FLOW := flow/pv_engine/step_late_eco.tcl

.PHONY: eco1-source eco1-synth eco1-final eco1-gate eco1-handoff

# the frozen sources with the release 1.4 patches applied, in a copy; the copy's design description
# names its own files, and its bench reads the copy's vectors
eco1-source: $(ECO1_SRC)/design.json

$(ECO1)/src.hash: FORCE
	@mkdir -p $(ECO1)
	@$(STAMP) $@ $(ECO1_COPIED) $(ECO1_PATCHES) scripts/eco_design.py

$(ECO1_SRC)/design.json: $(ECO1)/src.hash
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json --prefix $(ECO1_SRC)

ECO1_RTL = $(call design_files,$(ECO1_SRC)/design.json)

# the patched top synthesized again, as the reference of equivalence; the tile is the released one
eco1-synth: $(ECO1)/1_synth.v

$(ECO1)/1_synth.hash: $(ECO1_SRC)/design.json FORCE
	@printf '%s\n' $(ECO1_RTL) > $(ECO1)/1_synth.f
	@$(STAMP) $@ $(ECO1_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(SYNTH_SETTINGS) $(TOP_TILE_LIB_SS) \
		--value "libs=$(LIBS_SS) $(TOP_MEMORY_LIB) $(TOP_TILE_LIB_SS)"

$(ECO1)/1_synth.v: $(ECO1)/1_synth.hash
	$(top_env) MACRO_LIBS_SS="$(TOP_MEMORY_LIB)" BLOCK_LIBS_SS="$(TOP_TILE_LIB_SS)" \
		$(call synthesize,pv_engine,$(ECO1)/1_synth.f,$(TOP_SDC),$@,pv_tile)
	@grep -h "" $(ECO1)/1_synth.results.rpt

# the ECO on the routed top of release 1.3: new cells in free sites, the touched nets routed again,
# extraction and the final reports
eco1_env = $(subst DESIGN_DIR=$(TOP),DESIGN_DIR=$(ECO1),$(top_env)) ECO_START=$(TOP)/6_final.odb ECO_CHAINS=$(TOP)/reports/scan_chains.rpt

$(ECO1)/6_final.hash: $(TOP)/6_final.odb FORCE
	@mkdir -p $(ECO1)
	@$(STAMP) $@ $(TOP)/6_final.odb $(TOP)/reports/scan_chains.rpt $(ECO1_FLOW) flow/lib/design.tcl flow/lib/rcx.tcl $(TOP_SDC) $(TOP_VIEWS) \
		$(LAYOUT_HOOK) --settings $(TOP_SETUP):$(TOP_COMMON_SETTINGS),fill_cells,parasitics_extractor,eco_setup_margin

$(ECO1)/6_final.odb: $(ECO1)/6_final.hash
	$(eco1_env) $(call layout,$(ECO1_FLOW),$(ECO1)/6_final.log)
	@grep -A4 "^6_final:" $(ECO1)/6_final.log | head -5

$(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.spef: $(ECO1)/6_final.odb

$(ECO1)/6_final.gds: $(ECO1)/6_final.odb flow/lib/merge_gds.py $(TILE)/6_final.gds
	python3 flow/lib/merge_gds.py --def $(ECO1)/6_final.def --layers $(KIT_LAYERS) --out $@ \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS) $(TILE)/6_final.gds,--gds $(gds)) --allow-empty 'fakeram_*'

eco1-final: $(ECO1)/6_final.odb $(ECO1)/6_final.gds

eco1-gate: $(ECO1)/6_final.odb
	python3 scripts/flow_gate.py pv_engine --dir $(ECO1) --stage 6_final

# hand-off views of the ECO's top, each from a session of its own, and its hand-off folder
ECO1_VIEWS := $(ECO1)/views/pv_engine.lef $(foreach corner,SS TT FF,$(ECO1)/views/pv_engine_$(corner).lib)

$(ECO1)/views.hash: $(ECO1)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO1)/6_final.odb flow/lib/views.tcl flow/lib/design.tcl flow/lib/rcx.tcl $(TOP_VIEW_SDC) $(TOP_SDC) \
		$(TOP_VIEWS) $(LAYOUT_HOOK) --settings $(TOP_SETUP):parasitics_extractor

$(ECO1)/views/pv_engine.lef: $(ECO1)/views.hash
	@mkdir -p $(ECO1)/views
	VIEW_CORNER=lef $(eco1_env) $(call layout,flow/lib/views.tcl,$(ECO1)/views/pv_engine_lef.log)

$(ECO1)/views/pv_engine_%.lib: $(ECO1)/views.hash
	@mkdir -p $(ECO1)/views
	VIEW_CORNER=$(view_corner_$*) VIEW_SDC=$(TOP_VIEW_SDC) $(eco1_env) $(call layout,flow/lib/views.tcl,$(ECO1)/views/pv_engine_$*.log)

eco1-handoff: $(ECO1_VIEWS) $(ECO1)/6_final.gds $(ECO1)/6_final.v $(ECO1)/6_final.spef scripts/pin_order.py
	@mkdir -p $(ECO1)/handoff
	cp $(ECO1)/6_final.gds $(ECO1)/handoff/pv_engine.gds
	cp $(ECO1)/6_final.v $(ECO1)/handoff/pv_engine.v
	cp $(ECO1)/6_final.spef $(ECO1)/handoff/pv_engine.spef
	cp $(ECO1_VIEWS) $(ECO1)/handoff/
	cp constraints/pv_engine.func.sdc constraints/pv_engine.shift.sdc $(ECO1)/handoff/
	python3 scripts/pin_order.py $(ECO1)/6_final.def --out $(ECO1)/handoff/pv_engine.pins.csv
	cmp -s $(TOP_HANDOFF)/pv_engine.pins.csv $(ECO1)/handoff/pv_engine.pins.csv
	@ls $(ECO1)/handoff

# the project's own checks on the ECO's layout and its hand-off folder
.PHONY: eco1-check eco1-handoff-check eco1-flat-timing eco1-power-workloads eco1-reset-random eco1-pictures

# floorplan, SLVT and clock-gating targets; the utilization target is judged on release 1.3's placement
# with the cells that the ECO added
eco1-check: $(ECO1)/6_final.def $(ECO1)/6_final.v $(TOP)/3_place.def $(TOP)/6_final.def
	python3 scripts/check_floorplan.py pv_engine $(ECO1)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS) \
		--layers $$(sed -n 's/^set signal_layers //p' $(TOP_FLOW)/setup.tcl) --eco $(TOP)/3_place.def $(TOP)/6_final.def
	python3 scripts/slvt_share.py $(ECO1)/6_final.def --lef $(TOP_LEFS)
	python3 scripts/cg_share.py $(ECO1)/6_final.v --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)

eco1-handoff-check: eco1-handoff scripts/handoff_check.py
	python3 scripts/handoff_check.py --handoff $(ECO1)/handoff --out $(ECO1)/handoff_check --command "$(PNR)" \
		--abstract-only 'fakeram_*' --abstract-only 'fakeregfile_*' --port 'lk_in_data[0]' \
		--macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --macro-lef $(TOP_TILE_LEF) \
		--macro-lib $(TOP_MEMORY_LIB) --macro-lib '$(TILE)/views/pv_tile_{corner}.lib'

eco1-flat-timing: THREADS = 4
eco1-flat-timing: $(ECO1)/6_final.v $(ECO1)/6_final.spef $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE_VIEWS) \
		flow/lib/flat_timing.tcl scripts/flat_timing.py
	python3 scripts/flat_timing.py --top $(ECO1) --out build/flat_eco1 --command "$(PNR)"

# the patched bench's workloads on the ECO's netlist
eco1-power-workloads: THREADS = 4
eco1-power-workloads: $(ECO1)/6_final.v $(ECO1)/6_final.spef $(TILE)/6_final.v $(TILE)/6_final.spef $(ECO1_SRC)/design.json \
		flow/lib/power_workload.tcl scripts/power_workloads.py
	PNR="$(PNR)" python3 scripts/power_workloads.py --top $(ECO1) --tile $(TILE) --design $(ECO1_SRC)/design.json \
		--build build/power_eco1

# random starts on the ECO's netlist, from seed 1 and from all ones
eco1-reset-random: $(ECO1)/6_final.v $(TILE)/6_final.v $(ECO1_SRC)/design.json scripts/reset_random.py
	python3 scripts/reset_random.py --design $(ECO1_SRC)/design.json --netlist $(ECO1)/6_final.v \
		--tile-netlist $(TILE)/6_final.v --seed 1 --build build/scan/reset_random_eco1

# the ECO's hub with the added cells marked, and those cells close up
eco1-pictures: $(ECO1)/6_final.def $(ECO1)/6_final.gds $(TOP)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO1)/6_final.def --start-def $(TOP)/6_final.def --gds $(ECO1)/6_final.gds \
		--between $(subst %d,3,$(TOP_TILE_PATTERN)) $(subst %d,4,$(TOP_TILE_PATTERN)) \
		--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lef $(TOP_LEFS) --width 1200 \
		--out doc/images/pv_engine_eco1_hub.png --cells-out doc/images/pv_engine_eco1_cells.png
