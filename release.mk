# Release 1.1: the layout of release 1.0 rebuilt and held to its checksums, the ECO of release 1.1 on it, sign-off
# of the changed layout with the release bars and the own checks, then its hand-off package, the structure reports
# and the pictures, all from the builds of this one call. make release-1.0 still makes release 1.0 alone.

RELEASE_RUN ?= unnamed
# Manifest of the release that the package is compared with
RELEASE_EARLIER_MANIFEST := runs/r09_handoff_manifest.txt

.PHONY: release release-1.0
release:
	@$(MAKE) --no-print-directory signoff BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS=--release
	@$(MAKE) --no-print-directory handoff handoff-check-fault handoff-sdc-fault BUILD=$(ECO_BUILD) HANDOFF_RUN=$(RELEASE_RUN)
	@python3 scripts/manifest_compare.py $(RELEASE_EARLIER_MANIFEST) $(ECO_BUILD)/handoff/manifest.txt \
	  --output $(ECO_BUILD)/handoff_compare.txt
	@# The change adds no cell, so the cells added by each step are those of the layout of release 1.0.
	@$(MAKE) --no-print-directory clock-structure BUILD=$(ECO_BUILD) CLOCK_DIR=$(ECO_BUILD)/clock
	@$(MAKE) --no-print-directory cell-breakdown BUILD=$(BUILD) CELLS_DIR=$(BUILD)/cells
	@$(MAKE) --no-print-directory picture-doc picture-units picture-channel BUILD=$(ECO_BUILD) RUN=$(RELEASE_RUN)
	@echo "release: $(RELEASE_RUN) from $(ECO_BUILD) on the layout of $(BUILD), hand-off package in $(ECO_BUILD)/handoff"

release-1.0:
	@$(MAKE) --no-print-directory signoff-base BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS=--release
	@$(MAKE) --no-print-directory handoff handoff-check-fault handoff-sdc-fault BUILD=$(BUILD) HANDOFF_RUN=$(RELEASE_RUN)
	@$(MAKE) --no-print-directory clock-structure cell-breakdown BUILD=$(BUILD) CLOCK_DIR=$(BUILD)/clock \
	  CELLS_DIR=$(BUILD)/cells
	@$(MAKE) --no-print-directory picture-doc picture-units picture-channel BUILD=$(BUILD) RUN=$(RELEASE_RUN)
	@echo "release: $(RELEASE_RUN) from $(BUILD), hand-off package in $(BUILD)/handoff"
