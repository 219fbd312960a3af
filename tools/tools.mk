THREADS := 4
SYNTH_EFFORT ?= high

SYNTHESIZE = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
