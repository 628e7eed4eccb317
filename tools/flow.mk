# -----------------------------------------------------------------------------
# flow.mk  Tool commands and options of the implementation flow
# -----------------------------------------------------------------------------

# =============================================================================
# Kit and machine
# =============================================================================

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export THREADS PLATFORM_DIR SRAM_DIR

# =============================================================================
# Synthesis (gatesyn)
# =============================================================================

# The script reads the libraries, the RTL list and the function-mode SDC from
# the environment; --run-record makes the exit code tell a refused input.
run_synth     = gatesyn --run-record $(1).run.json tools/synth.tcl > $(1).log 2>&1
SYNTH_MODULES ?= 0
SYNTH_EFFORT  ?= medium
export SYNTH_MODULES SYNTH_EFFORT

# =============================================================================
# Place and route (laypnr, OpenROAD command set)
# =============================================================================

# laypnr writes databases that openroad cannot read, so every stage also
# writes a DEF for the picture and for signoff.
run_pnr       = laypnr -exit -no_splash -threads $(THREADS) -log $(2).log $(1) > /dev/null

# =============================================================================
# Equivalence (eqcheck)
# =============================================================================

# Reference of the RTL with scan_out removed, a netlist copy without it, and
# a job with both clocks and scan_en held at 0. eqcheck refuses paths through
# a link and inputs in its working folder, so it runs in the real folder with
# its inputs one level below. The fourth argument names the RTL when it is not
# the release's.
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	gatesyn ref --top txseq $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	    --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(or $(4),$(RTL_FILES)) > $(1)/ref.log 2>&1
	$(PYTHON) flow/strip_port.py scan_out $(2) $(1)/net/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	    "  - ['net/net.v', 'ref/ref.v.boxes']" \
	    "verilog_design1_top: 'txseq'" \
	    "verilog_design2_top: 'txseq'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['$(3)']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(if $(filter 1,$(SRAM_2P)),$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib)

empty :=
space := $(empty) $(empty)
comma := ,

# =============================================================================
# Element-mask ECO logic (gatesyn)
# =============================================================================

run_synth_eco = gatesyn --run-record $(1).run.json tools/synth_eco.tcl > $(1).log 2>&1
