# Release call: the layout built from an empty build folder, its whole sign-off with the release bars and every
# own check, then its hand-off package, compared with the last release's and its abstract's pins with release 1.2's,
# the structure reports and the pictures, all from the build of this one call.

RELEASE_RUN ?= unnamed
# Manifest of the release that the package is compared with
RELEASE_EARLIER_MANIFEST := runs/r21_handoff_manifest.txt

# Sign-off rows of signoff/pending (NAME:CHECK...). The release bars allow nothing open, so with any such row
# listed the call runs the whole sign-off without them, and it can end no better than SIGNOFF OPEN.
RELEASE_PENDING_ROWS = $(shell grep -cE '^[^#[:space:]]+:' signoff/pending)
RELEASE_SIGNOFF_FLAGS = $(if $(filter 0,$(RELEASE_PENDING_ROWS)),--release,)

.PHONY: release
release:
	@echo "release: $(RELEASE_PENDING_ROWS) sign-off rows listed in signoff/pending, so the sign-off runs with \
	'$(RELEASE_SIGNOFF_FLAGS)'"
	@$(MAKE) --no-print-directory signoff BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS=$(RELEASE_SIGNOFF_FLAGS)
	@$(MAKE) --no-print-directory handoff handoff-check-fault handoff-sdc-fault BUILD=$(BUILD) HANDOFF_RUN=$(RELEASE_RUN)
	@python3 scripts/manifest_compare.py $(RELEASE_EARLIER_MANIFEST) $(BUILD)/handoff/manifest.txt \
	  --output $(BUILD)/handoff_compare.txt
	@python3 scripts/pin_table.py compare $(PIN_REFERENCE) $(BUILD)/handoff/mxiq.lef | tee $(BUILD)/handoff_pins.txt
	@$(MAKE) --no-print-directory clock-structure cell-breakdown BUILD=$(BUILD) CLOCK_DIR=$(BUILD)/clock \
	  CELLS_DIR=$(BUILD)/cells
	@$(MAKE) --no-print-directory picture-doc picture-units picture-channel BUILD=$(BUILD) RUN=$(RELEASE_RUN)
	@echo "release: $(RELEASE_RUN) from $(BUILD), hand-off package in $(BUILD)/handoff"
