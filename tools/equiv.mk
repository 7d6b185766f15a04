EQUIV = tclsh tools/equiv.tcl
EQUIV_BUILD = build/equiv

.PHONY: equiv-selftest

# a copy of the placed netlist with one gate changed must be refused
equiv-selftest: place
	$(EQUIV) selftest $(FLOW_BUILD)/3_place.v $(FLOW_BUILD)/synth/stages $(EQUIV_BUILD) $(RTL_FILES)

# the rule above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=
