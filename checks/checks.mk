# -----------------------------------------------------------------------------
# checks.mk  Project sign-off checks on the final layout
# -----------------------------------------------------------------------------

CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 2
FINAL_DIR     ?= $(FLOW_DIR)/final
FINAL_NETLIST ?= $(FINAL_DIR)/txseq.v
FINAL_DEF     ?= $(FINAL_DIR)/txseq.def
FINAL_GDS     ?= $(FINAL_DIR)/txseq.gds
FINAL_SPEF    ?= $(FINAL_DIR)/txseq_%.spef
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

CHECK_MACROS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(CHECK_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_MODELS   = $(foreach macro,$(CHECK_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS   = $(CHECK_DIR)/models/sg13g2_cells.v checks/sg13g2_slgcp_1.v
LAYER_TABLE   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Each check reads its inputs where the flow left them and never asks make to
# rebuild them, so a missing file fails the check.
need = test -r $(1) || { echo "$(2): FAIL, cannot read $(1)"; exit 1; }

OWN_CHECKS = scan-shift xcheck clock-tree clock-slew topmetal2 sample-path

.PHONY: own-checks $(OWN_CHECKS) scan-chains

# Every check runs even when one fails: make -k own-checks.
own-checks: $(OWN_CHECKS)

# =============================================================================
# Cell models for netlist simulation
# =============================================================================

# Functional models of the kit cells, written from Liberty. The clock gate
# has no function there and is modelled in checks/sg13g2_slgcp_1.v.
$(CHECK_DIR)/models/sg13g2_cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.tmp" > $(@D)/models.log 2>&1
	mv $@.tmp $@

# =============================================================================
# Scan chains
# =============================================================================

SCAN_NETLIST ?= $(FINAL_NETLIST)

scan-chains:
	@$(call need,$(SCAN_NETLIST),scan_chains)
	@mkdir -p $(CHECK_DIR)/scan
	@$(PYTHON) checks/scan_chains.py $(SCAN_NETLIST) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	    --json $(CHECK_DIR)/scan/chains.json --plusargs $(CHECK_DIR)/scan/chains.f

# =============================================================================
# Sample bus stages
# =============================================================================

sample-path:
	@$(call need,$(FINAL_NETLIST),sample_path)
	@$(PYTHON) checks/sample_path.py $(FINAL_NETLIST) $(addprefix --liberty ,$(CHECK_LIBERTY))

# =============================================================================
# Utilization and clock trees
# =============================================================================

CLOCK_CORNERS = slow typ

clock-tree:
	@$(call need,$(FINAL_DEF),clock_tree)
	@mkdir -p $(CHECK_DIR)/clock
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CHECK_DIR)/clock/clock_tree_$$corner.log; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_SPEF=$(FINAL_SPEF) CHECK_OUT=$(CHECK_DIR)/clock \
	    $(LAYOUT_SHELL) checks/clock_tree.tcl > $$log 2>&1; \
	    status=$$?; \
	    tail -n 6 $$log; \
	    test $$status -eq 0 && grep -q '^clock_tree: PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0

# The layout is read only when some SDC sets a clock-path limit.
clock-slew:
	@mkdir -p $(CHECK_DIR)/clock
	@CHECK_SHELL="$(LAYOUT_SHELL)" CHECK_SDC_DIR=constraints \
	    CHECK_MODES="func=$(FUNC_SDC) shift=$(SHIFT_SDC)" \
	    CHECK_CORNERS="slow typ fast" CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	    CHECK_OUT=$(CHECK_DIR)/clock tclsh checks/clock_slew.tcl

# =============================================================================
# TopMetal2
# =============================================================================

topmetal2:
	@$(call need,$(FINAL_GDS),topmetal2)
	@$(KLAYOUT_PYTHON) checks/topmetal2.py $(FINAL_GDS) --lyp $(LAYER_TABLE)

include tools/xcheck.mk
