# Four-state gate-level simulation
# The simulator call of the runs in tests/gatesim/gatesim.mk: compiles and
# runs at once, in four states, with the kit's cell models and their
# specify blocks off. Use: $(GATESIM_FOURSTATE) TOP FILES PLUSARGS.
# It exits 1 on $error or $fatal.
GATESIM_FOURSTATE_THREADS ?= 4
GATESIM_FOURSTATE = poppy sim -nospecify --build-threads $(GATESIM_FOURSTATE_THREADS) --threads 1 --top
