# Release sources

# rtl/ and tb/ hold revision 1.1 as it stands now. Each release's sources are
# rebuilt from them by taking patches back, and every file of the copy must
# match the digests of that release's sources, written by sha256sum from rtl/
# and tb/ of its release commit (README files left out).
#
# Release 1.1: rtl/ and tb/ without eco/rtl-since-1.1.patch and
# eco/tb-since-1.1.patch, the changes made after the release.
# Release 1.0: release 1.1's copy without eco/tb.patch and eco/rtl.patch, the
# change of release 1.1.
RELEASE_1_1_SOURCE ?= build/release-1.1/src
RELEASE_1_0_SOURCE ?= build/release-1.0/src
RELEASE_1_1_PATCHES = eco/tb-since-1.1.patch eco/rtl-since-1.1.patch
RELEASE_1_0_PATCHES = eco/tb.patch eco/rtl.patch
RELEASE_1_1_FROM = .
RELEASE_1_0_FROM = $(RELEASE_1_1_SOURCE)

# Copy the sources of one release and check them
# The digest below the copy covers the names and contents of every input, so
# a file that appears or goes redoes the copy as a changed one does. The copy
# also keeps a digest of its RTL alone, rewritten only when it changes, so
# that a change of the bench does not redo a synthesis.
define release_source
RELEASE_$(1)_INPUTS = $$(RELEASE_$(1)_PATCHES) eco/sources-$(2).sha256

$$(RELEASE_$(1)_SOURCE)/inputs.sha256: $$(RELEASE_$(1)_INPUTS) $(3) stamp-always
	@mkdir -p $$(@D)
	@set -o pipefail; digest=$$$$( { (cd $$(RELEASE_$(1)_FROM) && find rtl tb -type f | sort | xargs sha256sum); \
		sha256sum $$(RELEASE_$(1)_INPUTS); } | sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$digest" ] || echo "$$$$digest" > $$@

$$(RELEASE_$(1)_SOURCE)/checked: $$(RELEASE_$(1)_SOURCE)/inputs.sha256
	@echo "release $(2) sources in $$(RELEASE_$(1)_SOURCE)"
	@rm -rf $$@ $$(RELEASE_$(1)_SOURCE)/rtl $$(RELEASE_$(1)_SOURCE)/tb
	@cp -R $$(RELEASE_$(1)_FROM)/rtl $$(RELEASE_$(1)_FROM)/tb $$(RELEASE_$(1)_SOURCE)/
	@for file in $$(RELEASE_$(1)_PATCHES); do \
		[ -s $$$$file ] || { echo "release $(2): $$$$file is empty, nothing to take back"; continue; }; \
		echo "release $(2): take back $$$$file"; \
		patch -d $$(RELEASE_$(1)_SOURCE) -p1 --reverse --batch --fuzz=0 --no-backup-if-mismatch < $$$$file \
			|| { echo "release $(2): $$$$file does not come out, $$(RELEASE_$(1)_SOURCE) is left incomplete"; exit 1; }; \
	done
	@cd $$(RELEASE_$(1)_SOURCE) && sha256sum --check --quiet --strict $$(CURDIR)/eco/sources-$(2).sha256 \
		|| { echo "release $(2): sources differ from eco/sources-$(2).sha256"; exit 1; }
	@cd $$(RELEASE_$(1)_SOURCE) && diff <(find rtl tb -type f -not -name '*.rst' | sort) \
		<(awk '{print $$$$2}' $$(CURDIR)/eco/sources-$(2).sha256 | sort) \
		|| { echo "release $(2): the file list differs from eco/sources-$(2).sha256"; exit 1; }
	@echo "release $(2): $$$$(wc -l < eco/sources-$(2).sha256) files match eco/sources-$(2).sha256"
	@set -o pipefail; digest=$$$$(cd $$(RELEASE_$(1)_SOURCE) && find rtl -type f | sort | xargs sha256sum \
		| sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $$(RELEASE_$(1)_SOURCE)/rtl.sha256 ] && [ "$$$$(cat $$(RELEASE_$(1)_SOURCE)/rtl.sha256)" = "$$$$digest" ] \
		|| echo "$$$$digest" > $$(RELEASE_$(1)_SOURCE)/rtl.sha256
	@touch $$@

$$(RELEASE_$(1)_SOURCE)/rtl.sha256: $$(RELEASE_$(1)_SOURCE)/checked ;
endef

$(eval $(call release_source,1_1,1.1))
$(eval $(call release_source,1_0,1.0,$(RELEASE_1_1_SOURCE)/checked))

# Release 1.3: revision 1.2 of the function, rtl/ and tb/ with eco/rtl-1.3.patch
# and eco/tb-1.3.patch put on. Its digests are written from the copy by
# sources-1.3-digests once the patches are final.
RELEASE_1_3_SOURCE ?= build/release-1.3/src
RELEASE_1_3_PATCHES = eco/rtl-1.3.patch eco/tb-1.3.patch

$(RELEASE_1_3_SOURCE)/inputs.sha256: $(RELEASE_1_3_PATCHES) eco/sources-1.3.sha256 stamp-always
	@mkdir -p $(@D)
	@set -o pipefail; digest=$$( { find rtl tb -type f | sort | xargs sha256sum; \
		sha256sum $(RELEASE_1_3_PATCHES) eco/sources-1.3.sha256; } | sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $@ ] && [ "$$(cat $@)" = "$$digest" ] || echo "$$digest" > $@

$(RELEASE_1_3_SOURCE)/patched: $(RELEASE_1_3_SOURCE)/inputs.sha256
	@echo "release 1.3 sources in $(RELEASE_1_3_SOURCE)"
	@rm -rf $@ $(RELEASE_1_3_SOURCE)/checked $(RELEASE_1_3_SOURCE)/rtl $(RELEASE_1_3_SOURCE)/tb
	@cp -R rtl tb $(RELEASE_1_3_SOURCE)/
	@for file in $(RELEASE_1_3_PATCHES); do \
		[ -s $$file ] || { echo "release 1.3: $$file is empty, nothing to put on"; continue; }; \
		echo "release 1.3: put on $$file"; \
		patch -d $(RELEASE_1_3_SOURCE) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$file \
			|| { echo "release 1.3: $$file does not apply, $(RELEASE_1_3_SOURCE) is left incomplete"; exit 1; }; \
	done
	@touch $@

$(RELEASE_1_3_SOURCE)/checked: $(RELEASE_1_3_SOURCE)/patched
	@cd $(RELEASE_1_3_SOURCE) && sha256sum --check --quiet --strict $(CURDIR)/eco/sources-1.3.sha256 \
		|| { echo "release 1.3: sources differ from eco/sources-1.3.sha256"; exit 1; }
	@cd $(RELEASE_1_3_SOURCE) && diff <(find rtl tb -type f -not -name '*.rst' | sort) \
		<(awk '{print $$2}' $(CURDIR)/eco/sources-1.3.sha256 | sort) \
		|| { echo "release 1.3: the file list differs from eco/sources-1.3.sha256"; exit 1; }
	@echo "release 1.3: $$(wc -l < eco/sources-1.3.sha256) files match eco/sources-1.3.sha256"
	@set -o pipefail; digest=$$(cd $(RELEASE_1_3_SOURCE) && find rtl -type f | sort | xargs sha256sum \
		| sha256sum | cut -d' ' -f1) || exit 1; \
	[ -f $(RELEASE_1_3_SOURCE)/rtl.sha256 ] && [ "$$(cat $(RELEASE_1_3_SOURCE)/rtl.sha256)" = "$$digest" ] \
		|| echo "$$digest" > $(RELEASE_1_3_SOURCE)/rtl.sha256
	@touch $@

$(RELEASE_1_3_SOURCE)/rtl.sha256: $(RELEASE_1_3_SOURCE)/checked ;

# Write the digests of release 1.3's sources from the patched copy, by hand
# after a change of either patch
.PHONY: sources-1.3-digests
sources-1.3-digests: $(RELEASE_1_3_SOURCE)/patched
	cd $(RELEASE_1_3_SOURCE) && find rtl tb -type f -not -name '*.rst' | sort | xargs sha256sum > $(CURDIR)/eco/sources-1.3.sha256
	@echo "eco/sources-1.3.sha256: $$(wc -l < eco/sources-1.3.sha256) files"

.PHONY: release-1.3-source
release-1.3-source: $(RELEASE_1_3_SOURCE)/checked

.PHONY: release-1.0-source release-1.1-source release-sources since-1.1-patches
release-1.1-source: $(RELEASE_1_1_SOURCE)/checked
release-1.0-source: $(RELEASE_1_0_SOURCE)/checked
release-sources: release-1.1-source release-1.0-source

# Write the patches since release 1.1 from the history. At commit ffa55af
# rtl/ and tb/ held release 1.1's sources exactly. It needs a clone with that
# commit and is rerun by hand after a change of rtl/ or tb/, which otherwise
# makes release-1.1-source fail.
since-1.1-patches:
	git diff --no-color --no-ext-diff ffa55af -- $(filter-out %.rst,$(shell find rtl -type f)) > eco/rtl-since-1.1.patch
	git diff --no-color --no-ext-diff ffa55af -- $(filter-out %.rst,$(shell find tb -type f)) > eco/tb-since-1.1.patch
	@echo "eco/rtl-since-1.1.patch: $$(grep -c '^+++ ' eco/rtl-since-1.1.patch) files," \
		"eco/tb-since-1.1.patch: $$(grep -c '^+++ ' eco/tb-since-1.1.patch) files"
