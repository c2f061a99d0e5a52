SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all unit FORCE

# the top in a make of its own, which reads the tile's views once they exist
all: unit tile-final tile-views
	$(MAKE) top-final top-handoff

include tools/tools.mk
export SIM SIM_VERILATE SIM_START

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_VTS = LVT RVT SLVT

kit_libs = $(foreach vt,$(KIT_VTS),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIBS_SS = $(strip $(call kit_libs,SS))
export LIBS_TT = $(strip $(call kit_libs,TT))
export LIBS_FF = $(strip $(call kit_libs,FF))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KIT_RC = $(PLATFORM_DIR)/setRC.tcl
export KIT_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KIT_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export KIT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt
export THREADS

# the sources of a design, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

STAMP = python3 scripts/stamp.py
comma := ,
OPENROAD ?= openroad
export OPENROAD

unit:
	python3 tests/unit/run_unit.py

include flow/pv_tile.mk
include flow/pv_engine.mk
include ci.mk
include tests/cases/mutants/proofs.mk

# Every level from RTL to GDS, the sign-off command on each, and the project's own scripts. The own
# scripts need no sign-off report, so they run beside the tile's sign-off, whose gate-level bench leaves
# cores free. The release bars fail an open item, so the top is judged only after the tile's PASS, in the
# folder that the levels check reads, and alone, since a whole run of the top takes about 36 GB at six
# cores. Each verdict and each script is stamped with the content of its inputs, so a make that was
# stopped resumes where it ended.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv in a run without them.
SIGNOFF_CORES ?= 6
# the tile's run is bounded by its gate-level bench and mutant runs, one core and little memory each
SIGNOFF_CORES_pv_tile ?= 12
SIGNOFF_FLAGS ?= --release
SIGNED := build/signed

.PHONY: signoff layouts

signoff: layouts
	$(MAKE) -j 2 $(SIGNED)/pv_tile.pass own-scripts
	$(MAKE) $(SIGNED)/pv_engine.pass

layouts:
	$(MAKE) tile-final tile-views tile-check tile-equivalence tile-gate
	$(MAKE) top-final top-check top-equivalence top-gate top-handoff

# what a verdict rests on: the sources, tests and settings, and each level's built results
SIGNED_SOURCES = $(shell git ls-files rtl tb models model tests designs design.json signoff constraints 2>/dev/null)
SIGNED_TILE = $(TILE)/1_synth.v $(TILE)/6_final.def $(TILE)/6_final.v $(TILE_VIEWS)
SIGNED_TOP = $(TOP)/1_synth.v $(TOP)/6_final.def $(TOP)/6_final.v
signed_pv_tile = $(SIGNED_SOURCES) $(SIGNED_TILE)
signed_pv_engine = $(SIGNED_SOURCES) $(SIGNED_TILE) $(SIGNED_TOP) $(SIGNED)/pv_tile.pass

# A pattern rule's stamp is an intermediate file, which make deletes at its end; kept, it lets a verdict stand
# while its inputs' content is unchanged. The verdict also keeps a copy of the stamp it was given.
.PRECIOUS: $(SIGNED)/%.hash

$(SIGNED)/%.hash: FORCE
	@mkdir -p $(SIGNED)
	@$(STAMP) $@ $(signed_$*) --value "flags=$(SIGNOFF_FLAGS)"

$(SIGNED)/%.pass: $(SIGNED)/%.hash
	@if [ -f $@ ] && cmp -s $< $@.inputs; then echo "$@: inputs unchanged"; touch $@; \
	else set -o pipefail; signoff run signoff/$*.toml -j $(or $(SIGNOFF_CORES_$*),$(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) 2>&1 \
		| tee $(SIGNED)/$*.log && grep '^SIGNOFF PASS' $(SIGNED)/$*.log > $@ && cp $< $@.inputs; fi

# the own scripts, each stamped like a verdict with the scripts it runs and what they read
SCRIPT_LIBS = scripts/design_files.py scripts/scan_shift.py scripts/stamp.py scripts/flow_gate.py
OWN_SOURCES = $(shell git ls-files tests rtl models flow constraints 2>/dev/null) $(SCRIPT_LIBS) $(SIGNED_TILE) $(SIGNED_TOP)

define own_script
$(SIGNED)/$(1).hash: FORCE
	@mkdir -p $(SIGNED)
	@$$(STAMP) $$@ $$(OWN_SOURCES) $(2)

$(SIGNED)/$(1).pass: $(SIGNED)/$(1).hash
	$(3) > $(SIGNED)/$(1).log 2>&1 || { tail -20 $(SIGNED)/$(1).log; false; }
	@tail -2 $(SIGNED)/$(1).log
	@date -u +%FT%TZ > $$@
endef

$(eval $(call own_script,scan-tile,,python3 scripts/scan_shift.py --level pv_tile))
$(eval $(call own_script,mutant-proofs,scripts/mutant_proofs.py,$(MAKE) mutant-proofs))
$(eval $(call own_script,tile-final-check,scripts/slvt_share.py,$(MAKE) tile-final-check))
# the top
$(eval $(call own_script,scan-top,,python3 scripts/scan_shift.py --level pv_engine))
$(eval $(call own_script,top-final-check,scripts/slvt_share.py scripts/cg_share.py,$(MAKE) top-final-check))
$(eval $(call own_script,reset-x,scripts/reset_x.py,python3 scripts/reset_x.py --netlist $(TOP)/6_final.v))
$(eval $(call own_script,reset-random,scripts/reset_random.py,python3 scripts/reset_random.py --netlist $(TOP)/6_final.v \
	--tile-netlist $(TILE)/6_final.v --seed 1 --build build/scan/reset_random_final))
$(eval $(call own_script,handoff-check,scripts/handoff_check.py scripts/pin_order.py,$(MAKE) handoff-check))
$(eval $(call own_script,flat-timing,scripts/flat_timing.py,$(MAKE) flat-timing))
$(eval $(call own_script,power-workloads,scripts/power_workloads.py,$(MAKE) power-workloads))

OWN_SCRIPTS := scan-tile mutant-proofs tile-final-check scan-top top-final-check reset-x reset-random handoff-check flat-timing power-workloads
OWN_JOBS ?= 1

.PHONY: own-scripts

own-scripts:
	$(MAKE) -j $(OWN_JOBS) $(foreach script,$(OWN_SCRIPTS),$(SIGNED)/$(script).pass)

FORCE:
