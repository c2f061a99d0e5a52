THREADS ?= 8

SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
LAYOUT_HOOK = tools/layout_hook.tcl
PNR ?= LAYOUT_HOOK=$(LAYOUT_HOOK) laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
EQCHECK ?= eqcheck

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,BLACK_BOXES)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_BLACKBOX="$(5)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(basename $(4)).log 2>&1 || { tail -30 $(basename $(4)).log; false; }

# one layout stage: $(call layout,SCRIPT,LOG)
layout = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); false; }
