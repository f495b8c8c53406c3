# Tool commands, for every make fragment of the project

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Every synthesis and layout run takes the same thread count, so runs repeat
THREADS := 4

# Synthesis by tools/synth.tcl, which reads its design, sources, libraries
# and constraints from the environment (SYNTH_* and THREADS)
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout scripts are plain OpenROAD Tcl; the steps that only laypnr offers
# are hooks, which a stage sources from this folder where it has one
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
FLOW_HOOKS := tools/hooks

# Four-state simulation, and Verilator builds through the simulator
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# Netlists run on the kit's cell models without their specify blocks
SIM_NO_TIMING := -nospecify

# Equivalence by job file
EQUIV_RUN = $(EQUIV) --config
