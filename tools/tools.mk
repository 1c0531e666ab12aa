# Tool commands for the Makefile: synthesis by gatesyn, layout by laypnr

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# $(call synth_run,log): runs tools/synth.tcl with the SYNTH_* variables of
# the recipe's environment.
synth_run = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# $(call pnr_run,log,script[,threads]): one layout stage, ending when the
# script ends
pnr_run = $(LAYPNR) -no_init -no_splash -threads $(or $(3),$(THREADS)) -exit $(2) > $(1) 2>&1

# Libraries as synthesis reads them: standard cells of the slow corner, LVT
# first since the first file sets the units, and the macros last
synth_liberty = $(foreach vt,LVT RVT SLVT, \
  $(OBJECTS_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(OBJECTS_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(OBJECTS_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(OBJECTS_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Files whose content decides a synthesis or layout run
synth_inputs = tools/synth.tcl tools/tools.mk
pnr_inputs = tools/tools.mk

# Four-state simulation, compiled and run at once; exits 1 on $error
POPPY ?= poppy
xcheck_run = $(POPPY) sim -f $(2) --top ankaa_kf_xcheck_tb --seed 1 > $(1) 2>&1

# Layout steps with the layout tool's own commands, sourced by flow/common.tcl
export PNR_STEPS = tools/pnr_steps.tcl
pnr_inputs += tools/pnr_steps.tcl
