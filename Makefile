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

# Every level from RTL to GDS, the sign-off command on each, then the project's own scripts. A whole
# run of the top takes about 36 GB at six cores, so the levels run one after the other. The release
# bars fail an open item, so the top is judged only after the tile's PASS, in the folder that the
# top's levels check reads. SIGNOFF_FLAGS=--record renews runs/signoff.csv in a run without them.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?= --release

.PHONY: signoff
signoff:
	$(MAKE) tile-final tile-views tile-check tile-equivalence tile-gate
	signoff run signoff/pv_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) top-final top-check top-equivalence top-gate top-handoff
	signoff run signoff/pv_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	python3 scripts/scan_shift.py --level pv_tile
	python3 scripts/scan_shift.py --level pv_engine
	python3 scripts/reset_x.py --netlist $(TOP)/6_final.v
	python3 scripts/reset_random.py
	$(MAKE) handoff-check
	$(MAKE) flat-timing
	$(MAKE) power-workloads
	$(MAKE) mutant-proofs

FORCE:
