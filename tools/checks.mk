# Scan shift and unknown-state checks

SIMULATE ?= tools/simulate.sh
CHECK_BUILD ?= build/checks
CHECK_TILE_NETLIST ?= build/tile/final/assens_tile.v
CHECK_TOP_NETLIST ?= $(firstword $(wildcard build/top/final/assens_tx.v) build/top/assens_tx.placed.v)
TILE_CHAINS ?= build/tile/scan_chains.txt
TOP_CHAINS ?= build/top/scan_chains.txt

CHECK_BENCH_DIR ?= tb
CHECK_BENCH_READY ?=
BENCH_DIR = $(CHECK_BENCH_DIR)

export SIMULATE TILE_CHAINS TOP_CHAINS BENCH_DIR

.PHONY: check-scan-tile check-scan-top check-xprop check-scan-tile-bad check-scan-top-bad check-xprop-bad

check-scan-tile: $(CHECK_BENCH_READY)
	@CHECK_WORK=$(CHECK_BUILD)/scan-tile scripts/scan_shift.sh tile $(CHECK_TILE_NETLIST)

check-scan-top: $(CHECK_BENCH_READY)
	@CHECK_WORK=$(CHECK_BUILD)/scan-top scripts/scan_shift.sh top $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

# Run every view before failing
check-xprop: $(CHECK_BENCH_READY)
	@status=0; \
	scripts/xprop_check.sh top rtl || status=1; \
	scripts/xprop_check.sh tile rtl || status=1; \
	scripts/xprop_check.sh tile $(CHECK_TILE_NETLIST) || status=1; \
	scripts/xprop_check.sh top $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) || status=1; \
	exit $$status

# Bad inputs: each must fail for the reason given
check-scan-tile-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@python3 scripts/netlist_cut.py $(CHECK_TILE_NETLIST) $(CHECK_BUILD)/bad/tile_chain_cut.v \
		--chain-report $(TILE_CHAINS) --chain 0
	@CHECK_WORK=$(CHECK_BUILD)/scan-tile-bad scripts/expect_failure.sh '^SCAN CHAIN 0 FAIL' \
		$(CHECK_BUILD)/bad/scan-tile.log scripts/scan_shift.sh tile $(CHECK_BUILD)/bad/tile_chain_cut.v

# Cut chain 17, which lies in the top alone
check-scan-top-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@python3 scripts/netlist_cut.py $(CHECK_TOP_NETLIST) $(CHECK_BUILD)/bad/top_chain_cut.v \
		--chain-report $(TOP_CHAINS) --chain 17
	@CHECK_WORK=$(CHECK_BUILD)/scan-top-bad scripts/expect_failure.sh '^SCAN CHAIN 17 FAIL' \
		$(CHECK_BUILD)/bad/scan-top.log scripts/scan_shift.sh top $(CHECK_BUILD)/bad/top_chain_cut.v $(CHECK_TILE_NETLIST)

# Leave err_ready's register without data, and the tile without its reset
check-xprop-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@python3 scripts/netlist_cut.py $(CHECK_TOP_NETLIST) $(CHECK_BUILD)/bad/top_err_ready_open.v \
		--instance '*err_ready$$*' --pin D
	@python3 scripts/netlist_cut.py $(CHECK_TILE_NETLIST) $(CHECK_BUILD)/bad/tile_reset_open.v --port dsp_rst_n
	@status=0; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-top-bad scripts/expect_failure.sh '^xprop: unknown err_ready' \
		$(CHECK_BUILD)/bad/xprop-top.log scripts/xprop_check.sh top $(CHECK_BUILD)/bad/top_err_ready_open.v $(CHECK_TILE_NETLIST) \
		|| status=1; \
	CHECK_WORK=$(CHECK_BUILD)/xprop-tile-bad scripts/expect_failure.sh '^xprop: unknown dac_[iq]' \
		$(CHECK_BUILD)/bad/xprop-tile.log scripts/xprop_check.sh tile $(CHECK_BUILD)/bad/tile_reset_open.v \
		|| status=1; \
	exit $$status
