# ======================================================================
# signoff.mk: continuous-integration checks and sign-off runs
# ======================================================================

CI_OUT   := $(BUILD)/ci
LEVELS   := bpf_tile bpf_array
FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test ci-function ci-layout ci-early signoff signoff-tile signoff-array

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

test: ci-function ci-layout ci-early xcheck scan-tile targets-tile
	@echo "CI: every check passed"

# Specification, bench and mutants of each level
ci-function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(FUNCTION) -j $(THREADS) \
	    --out $(CI_OUT)/$$level.function || exit 1; \
	done

# The tile through placement, the floorplan targets, and the placed
# netlist proved equal to the RTL
ci-layout: ci-tile place-tile
	$(MAKE) eqcheck-tile EQCHECK_NETLIST=$(BUILD)/bpf_tile/3_place.v

# Constraints of each level on what it has: the placed tile and the
# synthesized top
ci-early: place-tile synth-array
	signoff run signoff/bpf_tile.toml --early $(BUILD)/bpf_tile/3_place.def \
	  -j $(THREADS) --out $(CI_OUT)/bpf_tile.early
	signoff run signoff/bpf_array.toml --early $(BUILD)/bpf_array/1_synth.v \
	  -j $(THREADS) --out $(CI_OUT)/bpf_array.early

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The project's own checks follow the sign-off runs, whose reports the
# target check reads.
signoff: signoff-tile signoff-array xcheck scan-tile
	$(MAKE) targets

signoff-tile: route-tile views-tile
	signoff run signoff/bpf_tile.toml -j $(THREADS)

# The top's groups run apart, the decks last and alone, because the top's
# whole run is projected at about 89 GB (runs/tile_route_2.rst).
ARRAY_GROUPS := function logic timing layout project decks

signoff-array: signoff-tile gds-array
	@for group in $(ARRAY_GROUPS); do \
	  signoff run signoff/bpf_array.toml --only $$group -j $(THREADS) \
	    --out $(BUILD)/signoff/bpf_array.$$group || exit 1; \
	done
