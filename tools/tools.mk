ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 4
PYTHON ?= python3

# synthesis, run as $(SYNTH) tools/synth.tcl with its settings in SYNTH_* variables
# an SDC line that can't run, or anything dropped or guessed, stops the run
SYNTH = gatesyn --no-guess

# place and route, by OpenROAD's commands, run as $(PNR) script.tcl
PNR = laypnr -exit -no_init -threads $(THREADS)

# equivalence of a netlist with the RTL
EQUIV = $(PYTHON) tools/equiv.py --threads $(THREADS)

# simulation
SIM = poppy sim

.PHONY: tools-versions
tools-versions:
	@gatesyn --version 2>&1 | grep -v '^Note'
	@laypnr -version
	@poppy --version
	@eqcheck --version

endif
