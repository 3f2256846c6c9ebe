# Tools of the flow

SYNTHESIS = gatesyn
LAYOUT = laypnr

# Synthesis script: words are the output folder, the pass (flat or units) and the RTL files
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# One layout stage: the script is the last word, the log goes to LOG
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(LOG)

# The layout tool's own settings for the stages from the clock tree on, and the options of
# its tree builder, which spends skew on timing unless a limit bounds it
export LAYOUT_SETTINGS = tools/layout_settings.tcl
export TREE_OPTIONS = -max_skew 0.3

# Open tools: timing checks on a DEF, pictures and the GDS merge
OPENROAD_RUN = openroad -exit -no_splash -threads $(THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
STREAM_RUN = klayout -zz
