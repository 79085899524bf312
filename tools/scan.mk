# ---------------------------------------------------------------
# scan.mk  simulator command for the scan flush
# ---------------------------------------------------------------

# Gate netlist in four states with the cell models' specify blocks off: file list, top module, log.
simulate_netlist = poppy sim -f $(1) --top $(2) -nospecify --threads 4 --build-threads 4 > $(3) 2>&1
