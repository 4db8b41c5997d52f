# Release: the block rebuilt to GDS, sign-off with the release bars and the own checks, then the hand-off package,
# the structure reports and the pictures, all from the build of this one call

RELEASE_RUN ?= unnamed

.PHONY: release
release:
	@$(MAKE) --no-print-directory signoff BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS=--release
	@$(MAKE) --no-print-directory handoff handoff-check-fault handoff-sdc-fault BUILD=$(BUILD) HANDOFF_RUN=$(RELEASE_RUN)
	@$(MAKE) --no-print-directory clock-structure cell-breakdown BUILD=$(BUILD) CLOCK_DIR=$(BUILD)/clock \
	  CELLS_DIR=$(BUILD)/cells
	@$(MAKE) --no-print-directory picture-doc picture-units picture-channel BUILD=$(BUILD) RUN=$(RELEASE_RUN)
	@echo "release: $(RELEASE_RUN) from $(BUILD), hand-off package in $(BUILD)/handoff"
