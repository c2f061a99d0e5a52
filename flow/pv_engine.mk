TOP := build/pv_engine
TOP_FLOW := flow/pv_engine
TOP_JSON := design.json
TOP_RTL ?= $(if $(wildcard $(TOP_JSON)),$(call design_files,$(TOP_JSON)),$(error $(TOP_JSON) is missing))
TOP_SDC := constraints/pv_engine.func.sdc

# the tile as the top sees it: its abstract, and its timing views once they are written
TOP_TILE_LEF ?= $(TILE)/views/pv_tile.lef
TOP_TILE_LIB_SS ?= $(wildcard $(TILE)/views/pv_tile_SS.lib)
TOP_TILE_LIB_TT ?= $(wildcard $(TILE)/views/pv_tile_TT.lib)
TOP_TILE_LIB_FF ?= $(wildcard $(TILE)/views/pv_tile_FF.lib)
TOP_TILE_CLOCK ?= $(wildcard $(TILE)/views/pv_tile_SS.clock)
TOP_MEMORY_LIB := $(KIT_LIB_DIR)/fakeram_256x64.lib
TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)

TOP_TILE_PATTERN := $(shell sed -n 's/^set tile_pattern //p' $(TOP_FLOW)/setup.tcl)

.PHONY: top-pictures top-synth top-floorplan top-place top-cts top-groute top-route top-final top-check top-ir top-early top-bumps signoff-top top-gate top-equivalence

top_env = DESIGN=pv_engine DESIGN_DIR=$(TOP) DESIGN_FLOW=$(TOP_FLOW) DESIGN_SDC=$(TOP_SDC) \
	MACRO_LIBS_SS="$(TOP_MEMORY_LIB) $(TOP_TILE_LIB_SS)" MACRO_LIBS_TT="$(TOP_MEMORY_LIB) $(TOP_TILE_LIB_TT)" \
	MACRO_LIBS_FF="$(TOP_MEMORY_LIB) $(TOP_TILE_LIB_FF)" MACRO_LEFS="$(TOP_LEFS)" TILE_CLOCK="$(TOP_TILE_CLOCK)"

# synthesis, with the tile as a black box given by its slow view when there is one
top-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.hash: FORCE
	@test -n "$(TOP_TILE_LIB_SS)" || { echo "the tile's timing views are missing: build them in an earlier make (tile-views)"; false; }
	@mkdir -p $(TOP)
	@printf '%s\n' $(TOP_RTL) > $(TOP)/1_synth.f.partial
	@cmp -s $(TOP)/1_synth.f.partial $(TOP)/1_synth.f || mv $(TOP)/1_synth.f.partial $(TOP)/1_synth.f
	@rm -f $(TOP)/1_synth.f.partial
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(SYNTH_SETTINGS) $(TOP_TILE_LIB_SS) \
		--value "libs=$(LIBS_SS) $(TOP_MEMORY_LIB) $(TOP_TILE_LIB_SS)"

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(top_env) MACRO_LIBS_SS="$(TOP_MEMORY_LIB)" BLOCK_LIBS_SS="$(TOP_TILE_LIB_SS)" \
		$(call synthesize,pv_engine,$(TOP)/1_synth.f,$(TOP_SDC),$@,pv_tile)
	@grep -h "" $(TOP)/1_synth.results.rpt

# layout stages, each redone when the database before it, its scripts, its settings, the constraints
# or the tile's views change
TOP_SETUP := $(TOP_FLOW)/setup.tcl
TOP_COMMON_SETTINGS := dont_use,signal_layers,clock_layers,clock_wire_layer,hold_margin
TOP_FLOORPLAN_SETTINGS := site,utilization,layout_growth,core_margin,macro_halo,tile_master,tile_pattern,tile_count,tile_channel,memory_master,memory_gap,strap_clearance,band_strip_rows,least_logic_width,pin_layer,pin_spacing,tap_master,tap_distance,scan_master,scan_enable,port_buffer,tile_chains,rail_straps,rail_connects,mesh_straps,tile_power_layer,memory_straps,memory_connects,band_registers
TOP_PLACE_SETTINGS := place_density,place_setup_margin,scan_in_port,scan_out_port,scan_plan,scan_avoid_last,scan_end_chains,scan_end_exclude,port_buffer
TOP_CTS_SETTINGS := clock_trunk_buffer,clock_root_buffer,clock_buffers,clock_repeater_distance,memory_clock_levels,clock_balance_buffer,clock_balance_stages,clock_balance_sizes,band_strip_rows,cts_setup_margin,tile_pattern,tile_count,memory_master,macro_halo
TOP_GROUTE_SETTINGS := route_adjustment,route_setup_margin
TOP_ROUTE_SETTINGS := eco_setup_margin,port_skew_target,port_skew_passes,port_hold_margin,port_hold_output_margin,parasitics_extractor
TOP_FINAL_SETTINGS := fill_cells,parasitics_extractor
TOP_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) $(TOP_TILE_CLOCK)

# stage, database before it, further scripts, settings
define top_stage
$(TOP)/$(1).hash: $(TOP)/$(2) FORCE
	@$$(STAMP) $$@ $(TOP)/$(2) flow/lib/$(1).tcl flow/lib/design.tcl $(TOP_SDC) $(TOP_VIEWS) $(3) $$(LAYOUT_HOOK) \
		--settings $(TOP_SETUP):$(TOP_COMMON_SETTINGS)$(if $(4),$(comma)$(4))

$(TOP)/$(1).odb: $(TOP)/$(1).hash
	$$(top_env) $$(call layout,flow/lib/$(1).tcl,$(TOP)/$(1).log)
	@grep -A4 "^$(1):" $(TOP)/$(1).log | head -5

$(TOP)/$(1).def: $(TOP)/$(1).odb
endef

$(eval $(call top_stage,2_floorplan,1_synth.v,flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/power.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/bands.tcl,$(TOP_FLOORPLAN_SETTINGS)))
$(eval $(call top_stage,3_place,2_floorplan.odb,flow/lib/floorplan.tcl flow/lib/scan.tcl,$(TOP_PLACE_SETTINGS)))
$(eval $(call top_stage,4_cts,3_place.odb,flow/lib/clock_gates.tcl flow/lib/floorplan.tcl $(TOP_FLOW)/clock.tcl,$(TOP_CTS_SETTINGS)))
$(eval $(call top_stage,5_1_groute,4_cts.odb,,$(TOP_GROUTE_SETTINGS)))
$(eval $(call top_stage,5_route,5_1_groute.odb,$(TOP_FLOW)/eco.tcl flow/lib/rcx.tcl,$(TOP_ROUTE_SETTINGS)))
$(eval $(call top_stage,6_final,5_route.odb,flow/lib/rcx.tcl,$(TOP_FINAL_SETTINGS)))

top-floorplan: $(TOP)/2_floorplan.odb $(TOP)/2_floorplan.png
top-place: $(TOP)/3_place.odb $(TOP)/3_place.png top-check
top-cts: $(TOP)/4_cts.odb
top-groute: $(TOP)/5_1_groute.odb
top-route: $(TOP)/5_route.odb $(TOP)/5_route.png
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

# the flow gate of the last stage, and equivalence of the final netlist with the RTL (the recipe is
# kept with the tools)
top-gate: $(TOP)/6_final.odb
	python3 scripts/flow_gate.py pv_engine --dir $(TOP) --stage 6_final --equivalence

top-equivalence: $(TOP_EQUIVALENCE)

# GDS, with the kit's drawings of the cells and the tile's own; the frame memories have an abstract only
$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/lib/merge_gds.py $(TILE)/6_final.gds
	python3 flow/lib/merge_gds.py --def $(TOP)/6_final.def --layers $(KIT_LAYERS) --out $@ \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS),--lef $(lef)) \
		$(foreach gds,$(CELL_GDS) $(TILE)/6_final.gds,--gds $(gds)) --allow-empty 'fakeram_*'

$(TOP)/%.png: $(TOP)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ MACRO_LEFS="$(TOP_LEFS)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(TOP)/$*.png.log 2>&1 || { tail -5 $(TOP)/$*.png.log; false; }

# the README's pictures of the routed top and of the hub between tiles 3 and 4, cells and wires shown
top-pictures: $(TOP)/6_final.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/images/pv_engine.png PICTURE_WIRES=1 MACRO_LEFS="$(TOP_LEFS)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(TOP)/top_picture.log 2>&1 || { tail -5 $(TOP)/top_picture.log; false; }
	PICTURE_DEF=$< PICTURE_PNG=doc/images/pv_engine_hub.png PICTURE_WIRES=1 PICTURE_WIDTH=600 \
		PICTURE_BETWEEN="$(subst %d,3,$(TOP_TILE_PATTERN)) $(subst %d,4,$(TOP_TILE_PATTERN))" MACRO_LEFS="$(TOP_LEFS)" \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(TOP)/hub_picture.log 2>&1 \
		|| { tail -5 $(TOP)/hub_picture.log; false; }

# the placed top against the floorplan, scan, threshold-voltage and clock-gating targets
top-check: $(TOP)/3_place.def
	python3 tests/scripts/test_analysis.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)
	python3 scripts/check_floorplan.py pv_engine $< --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS) \
		--layers $$(sed -n 's/^set signal_layers //p' $(TOP_FLOW)/setup.tcl)
	python3 scripts/slvt_share.py $< --lef $(TOP_LEFS)
	python3 scripts/cg_share.py $(TOP)/1_synth.v --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)

# static drop of the mesh on the placed top
top-ir: $(TOP)/3_place.odb flow/pv_engine/ir.tcl
	$(top_env) $(call layout,flow/pv_engine/ir.tcl,$(TOP)/ir.log)
	@grep -h "Percentage drop" $(TOP)/ir.log

# sign-off: constraints and taps on the placed top, then every check
top-early: $(TOP)/3_place.def
	signoff run signoff/pv_engine.toml --early $<

signoff-top: $(TOP)/6_final.def $(TOP)/6_final.gds
	signoff run signoff/pv_engine.toml

# supply feed points for sign-off, from the mesh of the floorplan (the file is committed)
top-bumps: $(TOP)/2_floorplan.def
	python3 scripts/bump_sources.py $< signoff/pv_engine.bumps.toml

# hand-off views of the top: the abstract and one Liberty file a corner, each from a session of its own,
# then the folder that goes to chip integration
TOP_VIEW_SDC := constraints/pv_engine.views.sdc
TOP_OWN_VIEWS := $(TOP)/views/pv_engine.lef $(foreach corner,SS TT FF,$(TOP)/views/pv_engine_$(corner).lib)
TOP_HANDOFF := $(TOP)/handoff

.PHONY: top-views top-handoff

top-views: $(TOP_OWN_VIEWS)

$(TOP)/views.hash: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb flow/lib/views.tcl flow/lib/design.tcl flow/lib/rcx.tcl $(TOP_VIEW_SDC) $(TOP_SDC) $(TOP_VIEWS) $(LAYOUT_HOOK) \
		--settings $(TOP_SETUP):parasitics_extractor

$(TOP)/views/pv_engine.lef: $(TOP)/views.hash
	@mkdir -p $(TOP)/views
	VIEW_CORNER=lef $(top_env) $(call layout,flow/lib/views.tcl,$(TOP)/views/pv_engine_lef.log)

$(TOP)/views/pv_engine_%.lib: $(TOP)/views.hash
	@mkdir -p $(TOP)/views
	VIEW_CORNER=$(view_corner_$*) VIEW_SDC=$(TOP_VIEW_SDC) $(top_env) $(call layout,flow/lib/views.tcl,$(TOP)/views/pv_engine_$*.log)

top-handoff: $(TOP_OWN_VIEWS) $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef scripts/pin_order.py
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP)/6_final.gds $(TOP_HANDOFF)/pv_engine.gds
	cp $(TOP)/6_final.v $(TOP_HANDOFF)/pv_engine.v
	cp $(TOP)/6_final.spef $(TOP_HANDOFF)/pv_engine.spef
	cp $(TOP_OWN_VIEWS) $(TOP_HANDOFF)/
	cp constraints/pv_engine.func.sdc constraints/pv_engine.shift.sdc $(TOP_HANDOFF)/
	python3 scripts/pin_order.py $(TOP)/6_final.def --out $(TOP_HANDOFF)/pv_engine.pins.csv
	@ls $(TOP_HANDOFF)

# the hand-off folder read back as chip integration reads it: the abstract with the GDS, and one
# port-to-register path of each Liberty view against the top's own timing at that corner
.PHONY: handoff-check

handoff-check: top-handoff scripts/handoff_check.py
	python3 scripts/handoff_check.py --handoff $(TOP_HANDOFF) --out $(TOP)/handoff_check --command "$(PNR)" \
		--abstract-only 'fakeram_*' --abstract-only 'fakeregfile_*' --port 'lk_in_data[0]' \
		--macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --macro-lef $(TOP_TILE_LEF) \
		--macro-lib $(TOP_MEMORY_LIB) --macro-lib '$(TILE)/views/pv_tile_{corner}.lib'

$(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# flat timing across the hierarchy: each level's final netlist and SPEF, the tiles by their path, in
# both modes at SS and FF, each session on 4 threads, two at a time
FLAT := build/flat
FLAT_INPUTS := $(TOP)/6_final.v $(TOP)/6_final.spef $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE_VIEWS)
.PHONY: flat-timing

$(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb

flat-timing: THREADS = 4
flat-timing: $(FLAT_INPUTS) flow/lib/flat_timing.tcl scripts/flat_timing.py
	python3 scripts/flat_timing.py --out $(FLAT) --command "$(PNR)"

# power of the bench's full-load, two-input and idle workloads on both levels' final netlists, with
# activity from a simulation of the routed netlists over each workload's sustained block
.PHONY: power-workloads

power-workloads: THREADS = 4
power-workloads: $(TOP)/6_final.v $(TOP)/6_final.spef $(TILE)/6_final.v $(TILE)/6_final.spef \
		flow/lib/power_workload.tcl scripts/power_workloads.py
	PNR="$(PNR)" python3 scripts/power_workloads.py --top $(TOP) --tile $(TILE)
