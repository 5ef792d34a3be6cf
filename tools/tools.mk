# TOOLS
# Synthesis is gatesyn, layout laypnr, simulation poppy and equivalence eqcheck.
THREADS := 8
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE = eqcheck
SIMULATE = poppy
PROVE_EQUAL = tools/equivalence.sh
