# SIMULATOR
SIM := poppy sim
SIM_THREADS ?= 1

# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# PLACE AND ROUTE
export PNR_EXE := /usr/local/bin/laypnr
PNR = $(PNR_EXE) -no_splash -exit

# EQUIVALENCE
EQUIV_RUN = tools/eqcheck.sh
EQUIV_NETLISTS_RUN = tools/eqcheck_netlists.sh

# Switching activity as SAIF: $(call SIM_ACTIVITY,FILE,SCOPE,FROM_PS)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# Options of a bench run with the cell models, timing checks off:
# $(call SIM_OPTIONS,TOPS,INCLUDE_DIRS,TIMESCALE,DEFINES)
SIM_OPTIONS = -nospecify $(addprefix +define+,$(4)) $(addprefix -I ,$(2)) --timescale $(3) $(addprefix --top ,$(1))
