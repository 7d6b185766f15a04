THREADS = 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

PNR = laypnr -no_splash -no_init -exit -threads $(THREADS)

OPENROAD = openroad -no_splash -no_init -exit -threads $(THREADS)

SIGNOFF = signoff

include tools/equiv.mk
include tools/sim4.mk
include tools/unit.mk
