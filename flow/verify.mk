# ============================================================================
# verify.mk  Scan flush and four-state reset simulation of the netlists
# ============================================================================

# Each check builds and takes the routed netlist of its level (final.v).
# Run by hand before routing, it takes 5_scan.v, and for the reset
# simulation 1_synth.v, and fails when none exists.
VERIFY_OUT := $(BUILD)/verify
SCAN_FLUSH := python3 flow/scripts/scan_flush.py --build $(BUILD)
XPROP      := python3 flow/scripts/xprop_check.py --build $(BUILD)

.PHONY: scan-flush scan-flush-slice scan-flush-top scan-flush-top-eco scan-flush-selftest xprop xprop-eco xprop-selftest

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice: slice-final
	$(SCAN_FLUSH) slice --out $(VERIFY_OUT)/scan_flush_slice

scan-flush-top: top-final
	$(SCAN_FLUSH) top --out $(VERIFY_OUT)/scan_flush_top

# The late change's netlist. It adds no register to a chain and keeps the
# base's chain order (its logic is proven equivalent to the base's), so the
# base's chain list stands for it; a chain it broke fails here.
scan-flush-top-eco: top-eco
	$(SCAN_FLUSH) top --top-netlist $(BUILD)/bcenc_top_eco/final.v --out $(VERIFY_OUT)/scan_flush_top_eco

# Passes only when a slice copy with one register skipped fails on that chain
scan-flush-selftest:
	$(SCAN_FLUSH) slice --selftest --out $(VERIFY_OUT)/scan_flush_selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
xprop: top-final
	$(XPROP) --out $(VERIFY_OUT)/xprop

xprop-eco: top-eco
	$(XPROP) --top-netlist $(BUILD)/bcenc_top_eco/final.v --out $(VERIFY_OUT)/xprop_eco

# Passes only when a top copy without its control reset shows unknown outputs
xprop-selftest:
	$(XPROP) --selftest --out $(VERIFY_OUT)/xprop_selftest
