# Release sources

# rtl/ and tb/ hold revision 1.1. Release 1.0's sources are rebuilt from them
# by taking back, in reverse order, the bench changes made after release 1.1
# (eco/bench.patch), the bench change of release 1.1 (eco/tb.patch) and its
# RTL change (eco/rtl.patch). eco/sources-1.0.sha256 holds the digests of
# every source file of release 1.0 except the README files, written by
# sha256sum from rtl/ and tb/ of the release-1.0 commit, and the copy must
# match it file for file.
RELEASE_1_0_SOURCE ?= build/release-1.0/src
RELEASE_1_0_PATCHES = eco/bench.patch eco/tb.patch eco/rtl.patch
RELEASE_1_0_DIGESTS = eco/sources-1.0.sha256
RELEASE_SOURCE_INPUTS = $(sort $(shell find rtl tb -type f)) $(RELEASE_1_0_PATCHES) $(RELEASE_1_0_DIGESTS)

# Digest of the inputs
# One digest covers the names and contents of rtl/, tb/, the patches and the
# digest list, so a file that appears or goes redoes the copy as a changed one
# does. It stays below the copy, the only part of the build folder that this
# step owns, instead of in the common stamps.
$(RELEASE_1_0_SOURCE)/inputs.sha256: $(RELEASE_1_0_PATCHES) $(RELEASE_1_0_DIGESTS) stamp-always
	@mkdir -p $(@D)
	@set -o pipefail; digest=$$(sha256sum $(RELEASE_SOURCE_INPUTS) | sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $@ ] && [ "$$(cat $@)" = "$$digest" ] || echo "$$digest" > $@

# Copy rtl/ and tb/, take the patches back and check every file
$(RELEASE_1_0_SOURCE)/checked: $(RELEASE_1_0_SOURCE)/inputs.sha256
	@echo "release 1.0 sources in $(RELEASE_1_0_SOURCE)"
	@rm -rf $@ $(RELEASE_1_0_SOURCE)/rtl $(RELEASE_1_0_SOURCE)/tb
	@cp -R rtl tb $(RELEASE_1_0_SOURCE)/
	@for file in $(RELEASE_1_0_PATCHES); do \
		[ -s $$file ] || { echo "release 1.0: $$file is empty, nothing to take back"; continue; }; \
		echo "release 1.0: take back $$file"; \
		patch -d $(RELEASE_1_0_SOURCE) -p1 --reverse --batch --fuzz=0 --no-backup-if-mismatch < $$file \
			|| { echo "release 1.0: $$file does not come out, $(RELEASE_1_0_SOURCE) is left incomplete"; exit 1; }; \
	done
	@cd $(RELEASE_1_0_SOURCE) && sha256sum --check --quiet --strict $(CURDIR)/$(RELEASE_1_0_DIGESTS) \
		|| { echo "release 1.0: sources differ from $(RELEASE_1_0_DIGESTS)"; exit 1; }
	@cd $(RELEASE_1_0_SOURCE) && diff <(find rtl tb -type f -not -name '*.rst' | sort) \
		<(awk '{print $$2}' $(CURDIR)/$(RELEASE_1_0_DIGESTS) | sort) \
		|| { echo "release 1.0: the file list differs from $(RELEASE_1_0_DIGESTS)"; exit 1; }
	@echo "release 1.0: $$(wc -l < $(RELEASE_1_0_DIGESTS)) files match $(RELEASE_1_0_DIGESTS)"
	@set -o pipefail; digest=$$(cd $(RELEASE_1_0_SOURCE) && find rtl -type f -not -name '*.rst' | sort | xargs sha256sum \
		| sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $(RELEASE_1_0_SOURCE)/rtl.sha256 ] && [ "$$(cat $(RELEASE_1_0_SOURCE)/rtl.sha256)" = "$$digest" ] \
		|| echo "$$digest" > $(RELEASE_1_0_SOURCE)/rtl.sha256
	@touch $@

# Digest of the RTL alone, so that a change of the bench does not redo the
# synthesis of release 1.0
$(RELEASE_1_0_SOURCE)/rtl.sha256: $(RELEASE_1_0_SOURCE)/checked ;

.PHONY: release-1.0-source
release-1.0-source: $(RELEASE_1_0_SOURCE)/checked
