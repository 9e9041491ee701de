# Tools of the flow, their options and thread count
# The thread count is pinned, so that a rerun gives the same database.
THREADS := 8
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis: $(call synthesize,LEVEL,OUT_DIR,SOURCES)
SYNTH := gatesyn
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Placement and routing: runs one stage script of OpenROAD commands
# A stage that needs one of the tool's own commands sources it from the hooks folder.
PNR_HOOKS := tools/hooks
PNR := PNR_HOOKS=$(PNR_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
SIM := poppy sim
simulate = $(SIM) -f $(1) --top $(2) --seed $(3)

# Equivalence of a netlist with the RTL, scan held off:
# $(call equivalence,LEVEL,NETLIST,SYNTH_DIR,WORK_DIR,SOURCES)
EQUIV := eqcheck
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) $(THREADS) $(5)
