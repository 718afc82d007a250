# Equivalence check rules

EQCHECK_TOOL ?= eqcheck
EQCHECK_REF_TOOL ?= gatesyn
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800
EQCHECK_RSS_GB ?= 8
EQCHECK_VT ?= LVT RVT SLVT
EQCHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

TILE_BUILD ?= build/tile
TILE_NETLIST ?= build/assens_tile/synth.v
EQCHECK_TILE_SOURCES = rtl/assens_pkg.sv rtl/common/assens_clock_gate.sv $(wildcard rtl/tile/*.sv)
EQCHECK_TILE_NETLIST ?= $(TILE_BUILD)/assens_tile.placed.v
EQCHECK_TILE_LAST_STAGE ?= $(TILE_BUILD)/9_detail_place.odb
EQCHECK_FAULT_CELL ?= AO21

# eqcheck refuses paths through a symbolic link, so the run folders are
# named by the real path of build.
EQCHECK_DIR ?= $(or $(realpath build),$(abspath build))/eqcheck
EQCHECK_TILE_DIR = $(EQCHECK_DIR)/tile
EQCHECK_FAULT_DIR = $(EQCHECK_DIR)/tile_fault

# SS views of every threshold the layout may use
EQCHECK_LIBS = $(foreach vt,$(EQCHECK_VT), \
	$(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Take the netlist from the last layout stage
# The empty recipe makes make look at the file again after the stage has
# run, so the copy below is not left stale.
$(EQCHECK_TILE_NETLIST): $(call content,$(EQCHECK_TILE_LAST_STAGE)) ;

# Synthesize again and keep the stage files as hints
# The prover believes nothing in the hints, so a netlist that differs from
# the layout's only makes the search slower.
EQCHECK_SYNTH_DIR = $(EQCHECK_DIR)/synth
EQCHECK_SYNTH_SOURCES = rtl/assens_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
EQCHECK_SYNTH_SDC ?= constraints/assens_tile.func.sdc
EQCHECK_SYNTH_EFFORT ?=

$(EQCHECK_SYNTH_DIR)/synth.v: $(call content,$(EQCHECK_SYNTH_SOURCES) $(EQCHECK_SYNTH_SDC) tools/synth.tcl \
		tools/eqcheck_synth.tcl) | $(TILE_NETLIST)
	@mkdir -p $(@D)
	@printf '%s\n' $(EQCHECK_SYNTH_SOURCES) > $(@D)/files.txt
	@echo "eqcheck hints: synthesis of assens_tile, log in $(@D)/synth.log"
	@rm -rf $(@D)/stages
	@SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_SDC=$(EQCHECK_SYNTH_SDC) SYNTH_EFFORT=$(EQCHECK_SYNTH_EFFORT) \
		$(EQCHECK_REF_TOOL) tools/eqcheck_synth.tcl assens_tile $(@D)/files.txt $(@D) $(SYNTH_VT) \
		> $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cmp -s $@ $(TILE_NETLIST) && echo "eqcheck hints: netlist matches $(TILE_NETLIST)" \
		|| echo "eqcheck hints: netlist differs from $(TILE_NETLIST), so the hints may guide less"

$(EQCHECK_TILE_DIR)/in/stages/hints.lec $(EQCHECK_FAULT_DIR)/in/stages/hints.lec: %/in/stages/hints.lec: \
		$(call content,$(EQCHECK_SYNTH_DIR)/synth.v)
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(EQCHECK_SYNTH_DIR)/stages $(@D)

# Write the reference without scan_out
# scan_out is tied low in the RTL and carries the chains in the layout.
$(EQCHECK_TILE_DIR)/in/ref.v: $(call content,$(EQCHECK_TILE_SOURCES) tools/eqcheck.mk)
	@mkdir -p $(@D)
	@echo "eqcheck reference of assens_tile"
	@$(EQCHECK_REF_TOOL) ref --top assens_tile --threads $(EQCHECK_THREADS) \
		$(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(@D)/ref.findings -o $@ $(EQCHECK_TILE_SOURCES) > $(@D)/ref.log 2>&1 \
		|| { tail -n 30 $(@D)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|init|latch|async|full_case|parallel_case|timing|warning) ' $(@D)/ref.findings \
		| sed 's/^/eqcheck reference finding: /' || true

# Copy the netlist with scan_out as a wire
$(EQCHECK_TILE_DIR)/in/net.v: $(call content,$(EQCHECK_TILE_NETLIST) tools/eqcheck_netlist.sh)
	@tools/eqcheck_netlist.sh $(EQCHECK_TILE_NETLIST) $@ scan_out

$(EQCHECK_FAULT_DIR)/in/net.v: $(call content,$(EQCHECK_TILE_NETLIST) tools/eqcheck_netlist.sh)
	@tools/eqcheck_netlist.sh $(EQCHECK_TILE_NETLIST) $@ scan_out $(EQCHECK_FAULT_CELL)

$(EQCHECK_FAULT_DIR)/in/ref.v: $(call content,$(EQCHECK_TILE_DIR)/in/ref.v)
	@mkdir -p $(@D)
	@cp $(EQCHECK_TILE_DIR)/in/ref.v $@
	@cp $(EQCHECK_TILE_DIR)/in/ref.v.boxes $@.boxes

empty :=
space := $(empty) $(empty)
comma := ,

# Write the job file
# Scan is checked in functional mode only, with scan_en held low.
define eqcheck_tile_job
	@mkdir -p $(@D)
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: 'assens_tile'"; \
	echo "verilog_design2_top: 'assens_tile'"; \
	echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['dsp_clk']"; \
	echo "constants: {scan_en: 0}"; \
	echo "report_json: 'report.json'"; \
	echo "log_file: 'eqcheck.log'"; \
	echo "threads: $(EQCHECK_THREADS)"; \
	echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	echo "budget_rss_gb: $(EQCHECK_RSS_GB)"; \
	echo "hints: ['in/stages']"; \
	} > $@
endef

# Rewrite the job on every run, so that budgets given to make take effect
$(EQCHECK_TILE_DIR)/job.yaml $(EQCHECK_FAULT_DIR)/job.yaml: eqcheck-job-always
	$(eqcheck_tile_job)

.PHONY: eqcheck-job-always
eqcheck-job-always:

# Prove the placed tile equal to the RTL
.PHONY: eqcheck-tile eqcheck-tile-fault
eqcheck-tile: $(EQCHECK_TILE_DIR)/job.yaml $(EQCHECK_TILE_DIR)/in/ref.v $(EQCHECK_TILE_DIR)/in/net.v \
		$(EQCHECK_TILE_DIR)/in/stages/hints.lec
	@EQCHECK=$(EQCHECK_TOOL) tools/eqcheck_run.sh $(EQCHECK_TILE_DIR) 0

# Check that a swapped gate is found
eqcheck-tile-fault: $(EQCHECK_FAULT_DIR)/job.yaml $(EQCHECK_FAULT_DIR)/in/ref.v $(EQCHECK_FAULT_DIR)/in/net.v \
		$(EQCHECK_FAULT_DIR)/in/stages/hints.lec
	@EQCHECK=$(EQCHECK_TOOL) tools/eqcheck_run.sh $(EQCHECK_FAULT_DIR) 1
