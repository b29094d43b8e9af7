# synthesis
SYNTH_SCRIPT = tools/synthesis.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)

# place and route: runs one Tcl stage
PNR = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# static timing and database checks in the open tools
STA = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# simulation
SIMULATE = poppy sim

# equivalence of a netlist with the RTL
EQUIVALENCE_SCRIPT = tools/equivalence.sh
EQUIVALENCE = bash $(EQUIVALENCE_SCRIPT)
