# ======================================================================
# identity.mk: the rebuilt tile checked against release 1.0
# ======================================================================

.PHONY: identity-tile

# sha256 of release 1.0's layouts and views, written from its build by
# scripts/check_identity.py. The top's rows are kept as the record of
# release 1.0; the top is rebuilt since, so only the tile's rows are checked.
IDENTITY_LIST := signoff/release_1_0.sha256

# The SPEFs and the tile's scan chains come out of a stage and have no rule
# of their own, so the stage's database stands in for them and the check
# reports them missing if the stage did not write them.
IDENTITY_TILE := $(addprefix $(TILE_BUILD)/,6_final.def 6_final.v 6_final.odb 6_final.gds 3_2_scan_stitch.odb pins/bpf_tile.pins) \
                 $(TILE_VIEW_FILES)

# The tile of this release is release 1.0's: rebuilt from the RTL, its
# netlist, layout and views must equal release 1.0's.
identity-tile: $(IDENTITY_TILE) $(IDENTITY_LIST) scripts/check_identity.py
	$(KLAYOUT_PYTHON) scripts/check_identity.py check $(BUILD) --list $(IDENTITY_LIST) --level bpf_tile
