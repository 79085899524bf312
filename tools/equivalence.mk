# ---------------------------------------------------------------
# equivalence.mk  equivalence command lines used by verify.mk
# ---------------------------------------------------------------

# Proof against the RTL through the synthesized netlist: work folder, synthesized netlist, last netlist.
prove_equal = python3 tools/equivalence_job.py --work $(1) --synthesized $(2) --netlist $(3) --design $(DESIGN_JSON) \
              $(addprefix --remove ,$(EQ_REMOVED)) $(addprefix --hold ,$(EQ_HELD)) \
              --threads $(EQ_THREADS) --budget $(EQ_BUDGET)

# The same jobs on a faulty netlist, which pass only when a difference is shown.
prove_different = $(prove_equal) --expect different
