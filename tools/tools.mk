THREADS := 4
SYNTH_EFFORT ?= high

SYNTHESIZE = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# the tree builder's own skew and slew bounds
export CLOCK_TREE_OPTIONS := -max_skew 20 -max_slew 50

# Hold repair pads ends that already meet the margin unless told not to; the flow's
# margins are measured, so nothing more is kept in hand.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
