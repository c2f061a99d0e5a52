THREADS ?= 8

SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SETTINGS = tools/tools.mk
LAYOUT_HOOK = tools/layout_hook.tcl
PNR ?= LAYOUT_HOOK=$(LAYOUT_HOOK) laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
# options that start one module from drawn values: {start} is random:SEED or 1 (all ones)
SIM_START ?= --two-state={start} --two-state-module {module}
EQCHECK ?= eqcheck

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,BLACK_BOXES)
SYNTH_EFFORT_pv_engine = high
synthesize = SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_BLACKBOX="$(5)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(basename $(4)).log 2>&1 || { tail -30 $(basename $(4)).log; false; }

# one layout stage: $(call layout,SCRIPT,LOG)
layout = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); false; }

# equivalence of a final netlist with the RTL: $(call equivalence,TOP,FOLDER,NETLIST,JOB,LIBS,REMOVED_OUTPUTS,BLACK_BOXES)
equivalence = SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)"

# the tile's scan-stitched final netlist, with scan_en held low and scan_out left out; the tile's
# make file reaches it through TILE_EQUIVALENCE
TILE_EQUIVALENCE = tile-eqcheck

.PHONY: tile-eqcheck
tile-eqcheck: tile-final
	$(call equivalence,pv_tile,$(TILE),$(TILE)/6_final.v,tools/pv_tile.eqcheck.yaml,$(LIBS_SS) $(TILE_LIBS),scan_out)

# the top's final netlist, with the tiles and memories compared at their pins, scan_en held low and
# scan_out left out; with two clocks the check of clock-gate control is off, so glitches and the
# crossings are left to sign-off
TOP_EQUIVALENCE = top-eqcheck

.PHONY: top-eqcheck
top-eqcheck: top-final
	$(call equivalence,pv_engine,$(TOP),$(TOP)/6_final.v,tools/pv_engine.eqcheck.yaml,$(LIBS_SS) $(TOP_MEMORY_LIB) $(TOP_TILE_LIB_SS),scan_out,pv_tile)
