TILE := build/pv_tile
TILE_FLOW := flow/pv_tile
TILE_JSON := designs/pv_tile.json
TILE_RTL ?= $(if $(wildcard $(TILE_JSON)),$(call design_files,$(TILE_JSON)),$(error $(TILE_JSON) is missing))
TILE_SDC := constraints/pv_tile.func.sdc
TILE_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
TILE_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-final tile-views signoff-tile tile-early tile-gate tile-equivalence

tile_env = DESIGN=pv_tile DESIGN_DIR=$(TILE) DESIGN_FLOW=$(TILE_FLOW) DESIGN_SDC=$(TILE_SDC) \
	MACRO_LIBS_SS="$(TILE_LIBS)" MACRO_LIBS_TT="$(TILE_LIBS)" MACRO_LIBS_FF="$(TILE_LIBS)" \
	MACRO_LEFS="$(TILE_LEFS)" BLOCK_LIBS_SS=""

# synthesis
tile-synth: $(TILE)/1_synth.v

$(TILE)/1_synth.hash: FORCE
	@mkdir -p $(TILE)
	@printf '%s\n' $(TILE_RTL) > $(TILE)/1_synth.f.partial
	@cmp -s $(TILE)/1_synth.f.partial $(TILE)/1_synth.f || mv $(TILE)/1_synth.f.partial $(TILE)/1_synth.f
	@rm -f $(TILE)/1_synth.f.partial
	@$(STAMP) $@ $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(SYNTH_SETTINGS) --value "libs=$(LIBS_SS) $(TILE_LIBS)"

$(TILE)/1_synth.v: $(TILE)/1_synth.hash
	$(tile_env) $(call synthesize,pv_tile,$(TILE)/1_synth.f,$(TILE_SDC),$@,)
	@grep -h "" $(TILE)/1_synth.results.rpt

# layout stages: each starts from the database of the one before and is redone when the content of
# that database, its scripts, its settings or the constraints change
TILE_SETUP := $(TILE_FLOW)/setup.tcl
TILE_COMMON_SETTINGS := dont_use,signal_layers,clock_layers,clock_wire_layer,hold_margin
TILE_FLOORPLAN_SETTINGS := site,utilization,aspect,layout_growth,core_margin,macro_halo,macro_lift,least_channel,strap_clearance,pin_layer,pin_spacing,tap_master,tap_distance,scan_master,scan_enable,power_straps,power_connects,power_pin_layer,macro_power_straps,macro_power_connects
TILE_PLACE_SETTINGS := place_density,place_setup_margin,scan_in_port,scan_out_port,scan_plan,scan_avoid_last,port_buffer
TILE_CTS_SETTINGS := clock_root_buffer,clock_buffers,cts_setup_margin
TILE_GROUTE_SETTINGS := route_adjustment,route_setup_margin
TILE_ROUTE_SETTINGS := eco_setup_margin
TILE_FINAL_SETTINGS := fill_cells

# stage, database before it, further scripts, settings
define tile_stage
$(TILE)/$(1).hash: $(TILE)/$(2) FORCE
	@$$(STAMP) $$@ $(TILE)/$(2) flow/lib/$(1).tcl flow/lib/design.tcl $(TILE_SDC) $(3) $$(LAYOUT_HOOK) \
		--settings $(TILE_SETUP):$(TILE_COMMON_SETTINGS)$(if $(4),$(comma)$(4))

$(TILE)/$(1).odb: $(TILE)/$(1).hash
	$$(tile_env) $$(call layout,flow/lib/$(1).tcl,$(TILE)/$(1).log)
	@grep -A4 "^$(1):" $(TILE)/$(1).log | head -5

$(TILE)/$(1).def: $(TILE)/$(1).odb
endef

$(eval $(call tile_stage,2_floorplan,1_synth.v,flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl $(TILE_FLOW)/floorplan.tcl,$(TILE_FLOORPLAN_SETTINGS)))
$(eval $(call tile_stage,3_place,2_floorplan.odb,flow/lib/floorplan.tcl flow/lib/scan.tcl,$(TILE_PLACE_SETTINGS)))
$(eval $(call tile_stage,4_cts,3_place.odb,flow/lib/clock_gates.tcl $(TILE_FLOW)/clock.tcl,$(TILE_CTS_SETTINGS)))
$(eval $(call tile_stage,5_1_groute,4_cts.odb,,$(TILE_GROUTE_SETTINGS)))
$(eval $(call tile_stage,5_route,5_1_groute.odb,$(TILE_FLOW)/eco.tcl,$(TILE_ROUTE_SETTINGS)))
$(eval $(call tile_stage,6_final,5_route.odb,,$(TILE_FINAL_SETTINGS)))

tile-floorplan: $(TILE)/2_floorplan.odb $(TILE)/2_floorplan.png
tile-place: $(TILE)/3_place.odb $(TILE)/3_place.png
tile-cts: $(TILE)/4_cts.odb
tile-groute: $(TILE)/5_1_groute.odb
tile-route: $(TILE)/5_route.odb $(TILE)/5_route.png
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds

# the flow gate: constraints, placement, macros, supplies, router DRC and slack of the last stage
tile-gate: $(TILE)/6_final.odb
	python3 scripts/flow_gate.py pv_tile --dir $(TILE) --stage 6_final --equivalence

# equivalence of the final netlist with the RTL; the recipe is kept with the tools
tile-equivalence: $(TILE_EQUIVALENCE)

# GDS, with the kit's drawings of the cells; the register file has an abstract only
$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/lib/merge_gds.py
	python3 flow/lib/merge_gds.py --def $(TILE)/6_final.def --layers $(KIT_LAYERS) --out $@ \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TILE_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
		--allow-empty 'fakeregfile_*'

# views for the top: the abstract and one Liberty file a corner, each from a session of its own
TILE_VIEW_SDC := constraints/pv_tile.views.sdc
TILE_VIEWS := $(TILE)/views/pv_tile.lef $(foreach corner,SS TT FF,$(TILE)/views/pv_tile_$(corner).lib)
view_corner_SS := slow
view_corner_TT := typical
view_corner_FF := fast
tile-views: $(TILE_VIEWS)

$(TILE)/views.hash: $(TILE)/6_final.odb FORCE
	@$(STAMP) $@ $(TILE)/6_final.odb flow/lib/views.tcl flow/lib/design.tcl $(TILE_VIEW_SDC) $(TILE_SDC) $(LAYOUT_HOOK) \
		--settings $(TILE_SETUP):signal_layers,abstract_open_layers

$(TILE)/views/pv_tile.lef: $(TILE)/views.hash
	@mkdir -p $(TILE)/views
	VIEW_CORNER=lef $(tile_env) $(call layout,flow/lib/views.tcl,$(TILE)/views/pv_tile_lef.log)

$(TILE)/views/pv_tile_%.lib: $(TILE)/views.hash
	@mkdir -p $(TILE)/views
	VIEW_CORNER=$(view_corner_$*) VIEW_SDC=$(TILE_VIEW_SDC) $(tile_env) $(call layout,flow/lib/views.tcl,$(TILE)/views/pv_tile_$*.log)

# pictures
$(TILE)/%.png: $(TILE)/%.def flow/lib/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ MACRO_LEFS="$(TILE_LEFS)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(TILE)/$*.png.log 2>&1 || { tail -5 $(TILE)/$*.png.log; false; }

# sign-off: the early run on the placed layout, and the whole run on the final one
tile-early: $(TILE)/3_place.def
	signoff run signoff/pv_tile.toml --early $(TILE)/3_place.def

signoff-tile: $(TILE)/6_final.def $(TILE)/6_final.gds
	signoff run signoff/pv_tile.toml
