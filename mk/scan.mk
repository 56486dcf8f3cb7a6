.PHONY: scan-shift four-state

# LEVEL=ctx_slice or pluvialis_flr, on the placed and stitched netlist
scan-shift:
	tests/scan_shift.sh $(or $(LEVEL),ctx_slice)

four-state:
	tests/four_state.sh
