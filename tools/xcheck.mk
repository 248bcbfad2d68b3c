# FOUR-STATE RESET SIMULATION
# poppy runs the netlist from X in four states, without specify blocks.
XCHECK_RUN = poppy sim -f $(XCHECK_FILES) --top xcheck_tb --seed $(XCHECK_SEED) -nospecify --threads 2
