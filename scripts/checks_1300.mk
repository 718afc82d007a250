# Release 1.3 checks

# The checks of release 1.2 run on the metal-only ECO's top, with release
# 1.3's netlist, constraints, bench copy and notes, in folders of their own.
# The tile is release 1.2's, whose own checks are in checks-1100.
CHECKS_1300 ?= check-flat-timing check-views check-block-views check-clock check-cells check-utilization \
	check-layout-final check-scan-top check-xprop-1100 check-handoff-1100
CHECKS_1300_SETTINGS = \
	CHECKS_1100_TOP=build/metal/top CHECKS_1100_BUILD=build/checks-1300 CHECKS_1100_HANDOFF=build/handoff-1.3 \
	CHECKS_1100_TOP_SYNTH=build/assens_tx_metal/synth.v CHECKS_1100_TOP_DESIGN=designs/assens_tx_metal.json \
	CHECKS_1100_TOP_FUNC_SDC=constraints/assens_tx_metal.func.sdc CHECKS_1100_TOP_SHIFT_SDC=constraints/assens_tx_metal.shift.sdc \
	CHECKS_1100_TOP_BENCH=build/release-1.3/src/tb CHECKS_1100_TOP_CHAINS=build/top-1100/scan_chains.txt \
	CHECKS_1100_NOTES=doc/integration-1.3.rst CHECKS_1100_HANDOFF_EXTRA=$(SPARE_MAP_1300)
SPARE_MAP_1300 = build/handoff-1.3/assens_tx/spares.txt
CHECKS_1300_MAKE = $(MAKE) --no-print-directory -f scripts/checks_1100.mk $(CHECKS_1300_SETTINGS)

.PHONY: checks-1300 handoff-1.3
# checks-1100's loop runs them, with this list and these settings
checks-1300: build/release-1.3/src/checked $(SPARE_MAP_1300)
	@$(CHECKS_1300_MAKE) CHECKS_1100='$(CHECKS_1300)' CHECKS_1100_NAME=checks-1300 checks-1100

handoff-1.3: $(SPARE_MAP_1300)
	@$(CHECKS_1300_MAKE) CHECKS_1100_RUN=1 handoff

# Spare map of release 1.3: every spare cell of the top with its place, and
# the patch's connections for those in use
$(SPARE_MAP_1300): build/top-1100/reports/spares.txt build/metal/top/reports/metal_cells.txt
	@mkdir -p $(@D)
	@awk 'NR == FNR {used[$$1] = $$0; next} \
		FNR == 1 {printf "%-14s %-22s %9s %9s  %s\n", "instance", "master", "x_um", "y_um", "use"; next} \
		{ use = "free"; \
		  if ($$1 in used) { rest = used[$$1]; sub(/^[^ ]+ +[^ ]+ +/, "", rest); use = "used: " rest } \
		  printf "%-14s %-22s %9s %9s  %s\n", $$1, $$2, $$3, $$4, use }' \
		build/metal/top/reports/metal_cells.txt build/top-1100/reports/spares.txt > $@
	@echo "spare map: $$(grep -c ' used: ' $@) used, $$(grep -c ' free$$' $@) free, in $@"
