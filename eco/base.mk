# Base digest of release 2.2

# A metal ECO on this base gives its own DEF and GDS, and a digest path beside them, for example
#   make base-digest-check BASE_DEF=build/eco2/final.def BASE_GDS=build/eco2/octans.gds \
#     BASE_DIGEST=build/eco2/base.digest
# Its DEF must hold the base's cells in the base's places, and its GDS the
# base's front-end layers, fill included.
BASE_DEF ?= $(FINAL_DEF)
BASE_GDS ?= $(GDS)
BASE_DIGEST ?= $(FLOW_DIR)/base.digest
# eco/base_1_3.digest, eco/base_2_0.digest and eco/base_2_1.digest stay as the
# records of the bases of releases 1.3 to 1.5, of release 2.0 and of release
# 2.1's record run.
BASE_DIGEST_COMMITTED ?= eco/base_2_2.digest
BASE_DIGEST_SCRIPT = $(LAYOUT_PYTHON) scripts/base_digest.py --threads $(THREADS)
BASE_BAD_DIR := $(BUILD)/base_digest_bad

.PHONY: base-digest base-digest-check base-cells-check base-digest-bad base-digest-bad-cases base-digest-bad-layout

# Write the digest of the built layout
base-digest:
	$(call need_layout,$(BASE_DEF) $(BASE_GDS),gds)
	$(BASE_DIGEST_SCRIPT) --def $(BASE_DEF) --gds $(BASE_GDS) --output $(BASE_DIGEST)

# Compare the layout with the committed digest of the base
base-digest-check:
	$(call need_layout,$(BASE_DEF) $(BASE_GDS),gds)
	$(BASE_DIGEST_SCRIPT) --def $(BASE_DEF) --gds $(BASE_GDS) --output $(BASE_DIGEST) \
	  --compare $(BASE_DIGEST_COMMITTED)

# Compare the cells of a DEF alone, for the start of an ECO before it has a GDS
base-cells-check:
	$(call need_layout,$(BASE_DEF),eco)
	$(BASE_DIGEST_SCRIPT) --def $(BASE_DEF) --compare $(BASE_DIGEST_COMMITTED)

# Show that the digest fails on bad inputs and on a changed base
base-digest-bad: base-digest-bad-cases base-digest-bad-layout

# The small cases are written by tests/cases/base_digest_cases.py. The flat
# copy holds the same masks in another hierarchy and other metal, so it must pass.
BASE_CASES := tests/cases/base_digest

base-digest-bad-cases:
	@mkdir -p $(BASE_BAD_DIR)
	$(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_small.def --gds $(BASE_CASES)_small.gds \
	  --output $(BASE_BAD_DIR)/small.digest
	$(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_small.def --gds $(BASE_CASES)_flat.gds \
	  --compare $(BASE_BAD_DIR)/small.digest
	$(PYTHON) scripts/expect_failure.py --says "the cell listing differs" \
	  --says "master sg13g2_nand2_1: 1 committed, 0 rebuilt" --says "cells differ in tile 1,0" \
	  --says "layer Activ.filler (1/22) differs" --says "layer GatPoly.filler polygons differ in tile 2,2" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_moved.def --gds $(BASE_CASES)_changed.gds \
	  --compare $(BASE_BAD_DIR)/small.digest
	$(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_small.def --compare $(BASE_BAD_DIR)/small.digest
	$(PYTHON) scripts/expect_failure.py --says "cells differ in tile 1,0" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_moved.def --compare $(BASE_BAD_DIR)/small.digest
	$(PYTHON) scripts/expect_failure.py --says "lacks the front-end layer ThickGateOx.drawing" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_small.def --gds $(BASE_CASES)_no_oxide.gds \
	  --output $(BASE_BAD_DIR)/no_oxide.digest
	$(PYTHON) scripts/expect_failure.py --says "has no components" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_empty.def --gds $(BASE_CASES)_small.gds \
	  --output $(BASE_BAD_DIR)/empty.digest
	$(PYTHON) scripts/expect_failure.py --says "cannot read the GDS" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_small.def --gds $(BASE_BAD_DIR)/missing.gds \
	  --output $(BASE_BAD_DIR)/missing.digest
	$(PYTHON) scripts/expect_failure.py --says "unparsed line" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_CASES)_small.def --gds $(BASE_CASES)_small.gds \
	  --compare $(BASE_CASES)_unparsed.digest

# A copy of the built layout with one cell moved by one site and one Activ and
# GatPoly fill tile taken out, compared with the layout's own digest. This
# reads the whole GDS three times and takes several minutes.
base-digest-bad-layout: base-digest
	@mkdir -p $(BASE_BAD_DIR)
	$(LAYOUT_PYTHON) $(BASE_CASES)_cases.py --def $(BASE_DEF) --gds $(BASE_GDS) --output $(BASE_BAD_DIR)
	$(PYTHON) scripts/expect_failure.py --says "the cell listing differs" --says "cells differ in tile" \
	  --says "layer Activ.filler (1/22) differs" --says "layer GatPoly.filler (5/22) differs" \
	  -- $(BASE_DIGEST_SCRIPT) --def $(BASE_BAD_DIR)/moved.def --gds $(BASE_BAD_DIR)/changed.gds \
	  --compare $(BASE_DIGEST)
