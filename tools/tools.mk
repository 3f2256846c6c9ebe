# Tools of the flow

SYNTHESIS = gatesyn
LAYOUT = laypnr

# Synthesis script: words are the output folder, the pass (flat or units) and the RTL files
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# One layout stage: the script is the last word, the log goes to LOG
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(LOG)
