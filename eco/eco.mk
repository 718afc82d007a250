# Release 1.1 sources

ECO_SOURCE ?= build/eco/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_INPUTS = $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES)
ECO_JOBS ?= 2

# Digest of the inputs
# One digest covers the names and contents of rtl/, tb/ and both patches, so a
# file that appears or goes redoes the copy as a changed one does. It stays
# below build/eco/src, the only part of the shared build folder that this step
# owns, instead of in the common stamps.
$(ECO_SOURCE)/inputs.sha256: $(ECO_PATCHES) stamp-always
	@mkdir -p $(@D)
	@set -o pipefail; digest=$$(sha256sum $(ECO_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $@ ] && [ "$$(cat $@)" = "$$digest" ] || echo "$$digest" > $@

# Patched copy of rtl/ and tb/
$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha256
	@echo "eco: copy rtl/ and tb/ to $(ECO_SOURCE)"
	@rm -rf $@ $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	@cp -R rtl tb $(ECO_SOURCE)/
	@for file in $(ECO_PATCHES); do \
		echo "eco: apply $$file"; \
		patch -d $(ECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$file \
			|| { echo "eco: $$file does not apply, $(ECO_SOURCE) is left incomplete"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-source eco-bench
eco-source: $(ECO_SOURCE)/patched

# Bench, mutants and coverage on the patched copy
eco-bench: eco-source
	$(SIGNOFF) run signoff/assens_tx_eco.toml --only lock,design,bench,mutants,coverage -j $(ECO_JOBS) --out build/signoff-eco-bench
