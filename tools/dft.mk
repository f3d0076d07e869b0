# Test simulation commands

# Simulate a bench from a file list, four-state, without cell timing
SIM_BENCH = $(SIM) sim -nospecify --threads $(THREADS) -f {files} --top {top}
