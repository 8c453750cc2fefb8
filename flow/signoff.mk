# ============================================================================
# signoff.mk  Sign-off runs of both levels and the project's own checks
# ============================================================================

SIGNOFF_JOBS := 8

.PHONY: signoff signoff-slice signoff-top signoff-top-eco signoff-own

# The top's levels check reads the slice's whole run, so the slice goes
# first; the late change is judged after the base that it starts from.
signoff: signoff-slice signoff-top signoff-top-eco signoff-own

signoff-slice: slice-final
	signoff run signoff/bcenc_slice.toml -j $(SIGNOFF_JOBS) --record

signoff-top: top-final top-bumps signoff-slice
	signoff run signoff/bcenc_top.toml -j $(SIGNOFF_JOBS) --record

signoff-top-eco: top-eco signoff-top
	signoff run signoff/bcenc_top_eco.toml -j $(SIGNOFF_JOBS) --record

# Flat timing, the four-state reset run, the scan flush and the physical
# figures that the sign-off command does not measure, and the late
# change's cell count, clock-tree comparison, equivalence proof, flat
# timing, reset run and scan flush
signoff-own: flat-timing xprop scan-flush measure \
  top-eco-count top-eco-clocks top-eco-equiv flat-timing-eco xprop-eco scan-flush-top-eco
