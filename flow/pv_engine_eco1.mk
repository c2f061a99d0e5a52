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
