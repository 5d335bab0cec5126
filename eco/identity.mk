# ======================================================================
# identity.mk: rebuilt base checked against release 1.0
# ======================================================================

.PHONY: identity-base identity-tile

IDENTITY_LIST := eco/release_1_0.sha256

# The SPEFs and the tile's scan chains come out of a stage and have no rule
# of their own, so the stage's database stands in for them and the check
# reports them missing if the stage did not write them.
IDENTITY_TILE := $(addprefix $(TILE_BUILD)/,6_final.def 6_final.v 6_final.odb 6_final.gds 3_2_scan_stitch.odb pins/bpf_tile.pins) \
                 $(TILE_VIEW_FILES)
IDENTITY_TOP  := $(addprefix $(ARRAY_BUILD)/,6_final.def 6_final.v 6_final.odb 6_final.gds scan_chains.txt)

# Release 1.1 reuses the tile of release 1.0, so the tile is also checked alone
identity-tile: $(IDENTITY_TILE) $(IDENTITY_LIST) scripts/check_identity.py
	$(KLAYOUT_PYTHON) scripts/check_identity.py check $(BUILD) --list $(IDENTITY_LIST) --level bpf_tile

# The top's rules take the tile's views and GDS only if they exist when make
# starts, so the top's files are made by a second make after the tile's.
identity-base: $(IDENTITY_TILE) $(IDENTITY_LIST) scripts/check_identity.py
	$(MAKE) --no-print-directory $(IDENTITY_TOP)
	$(KLAYOUT_PYTHON) scripts/check_identity.py check $(BUILD) --list $(IDENTITY_LIST)
