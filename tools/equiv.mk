# EQUIVALENCE AGAINST THE PLACED NETLIST
# Kept out of tools.mk, whose content the build stages hash, so that adding
# a proof rebuilds no stage.
# $(call equiv_placed_run,PLACED_DB,NETLIST,WORK_DIR)
equiv_placed_run = tools/equiv_placed.sh $(1) $(2) $(3)
# The line of a proof's output that names a difference
EQUIV_DIFFERENCE = Verdict: NOT-EQUIVALENT
# The verdicts of a proof that did not pass: a difference found, or no
# answer within the checker's means
EQUIV_NOT_PROVED = Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)
