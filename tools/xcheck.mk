# -----------------------------------------------------------------------------
# xcheck.mk  Tool commands of the project checks
# -----------------------------------------------------------------------------

# poppy runs in four states and exits 1 on $error or $fatal. A run passes only
# with exit 0 and the bench's own PASS line, so a bench cut short fails too.
SIM_RUN = poppy sim -DFUNCTIONAL --threads $(CHECK_THREADS) -Ichecks

verdict = status=$$?; tail -n $(3) $(1); test $$status -eq 0 && grep -q '^$(2): PASS' $(1)

# laypnr reads the OpenROAD Tcl of the clock checks as it stands, and the
# checks rely on its exit 1 after a Tcl error.
LAYOUT_SHELL = laypnr -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: xcheck-rtl xcheck-synth xcheck-final

# =============================================================================
# Scan shift on the final netlist
# =============================================================================

scan-shift: scan-chains $(CELL_MODELS)
	@$(SIM_RUN) --top scan_shift_tb checks/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_NETLIST) -f $(CHECK_DIR)/scan/chains.f > $(CHECK_DIR)/scan/scan_shift.log 2>&1; \
	    $(call verdict,$(CHECK_DIR)/scan/scan_shift.log,scan_shift,4)

# =============================================================================
# Known control outputs after reset
# =============================================================================

SYNTH_NETLIST ?= $(FLOW_DIR)/synth/txseq.v

xcheck: xcheck-rtl xcheck-synth xcheck-final

xcheck-rtl: checks/sg13g2_slgcp_1.v
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(SIM_RUN) --top reset_x_tb checks/reset_x_tb.sv $(RTL_FILES) $^ $(SRAM_MODELS) +label=rtl \
	    > $(CHECK_DIR)/xcheck/rtl.log 2>&1; $(call verdict,$(CHECK_DIR)/xcheck/rtl.log,reset_x,4)

xcheck-synth: $(CELL_MODELS)
	@$(call need,$(SYNTH_NETLIST),reset_x)
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(SIM_RUN) --top reset_x_tb checks/reset_x_tb.sv $(SYNTH_NETLIST) $^ $(SRAM_MODELS) +label=synth \
	    > $(CHECK_DIR)/xcheck/synth.log 2>&1; $(call verdict,$(CHECK_DIR)/xcheck/synth.log,reset_x,4)

xcheck-final: $(CELL_MODELS)
	@$(call need,$(FINAL_NETLIST),reset_x)
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(SIM_RUN) --top reset_x_tb checks/reset_x_tb.sv $(FINAL_NETLIST) $^ $(SRAM_MODELS) +label=final \
	    > $(CHECK_DIR)/xcheck/final.log 2>&1; $(call verdict,$(CHECK_DIR)/xcheck/final.log,reset_x,4)
