# Simulator for the project's own checks

POPPY ?= poppy
SIM_THREADS ?= 4

# Simulate a file list in four states: $(SIM_CMD) FILELIST TOP [+PLUSARG ...], exit 1 on an error
SIM_CMD = env POPPY=$(POPPY) SIM_THREADS=$(SIM_THREADS) tools/sim.sh
