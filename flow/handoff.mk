# HAND-OFF
# The target packs what the final stages left in build/ and runs no stage itself. Its inputs are
# named only inside the script, which checks them, because naming them here would let make rebuild
# a stale database through the flow's rules.
HANDOFF_DIR ?= build/handoff

.PHONY: handoff
handoff: flow/scripts/handoff.sh flow/scripts/handoff_abstract.tcl flow/scripts/handoff_gds.py
	@HANDOFF_SLICE_DIR=build/bcd_slice HANDOFF_TOP_DIR=build/anatase_bcd flow/scripts/handoff.sh $(HANDOFF_DIR)
