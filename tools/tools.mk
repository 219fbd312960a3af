THREADS := 4
SYNTH_EFFORT ?= high

SYNTHESIZE = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# the tree builder's own skew and slew bounds
export CLOCK_TREE_OPTIONS := -max_skew 20 -max_slew 50
