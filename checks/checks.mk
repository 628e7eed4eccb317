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

CHECK_MACROS  = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                $(if $(filter 1,$(SRAM_2P)),RM_IHPSG13_2P_256x32_c2_bm_bist)
CHECK_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(CHECK_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_MODELS   = $(foreach macro,$(CHECK_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(if $(filter 1,$(SRAM_2P)),$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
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

# Both stages of every bit stand within 20 um of the band of the bus pins,
# the first west of the second, in every level's own outline.
SAMPLE_MARGIN ?= 20

sample-path:
	@$(call need,$(FINAL_NETLIST),sample_path)
	@$(call need,$(FINAL_DEF),sample_path)
	@$(PYTHON) checks/sample_path.py $(FINAL_NETLIST) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	    --def $(FINAL_DEF) --margin $(SAMPLE_MARGIN)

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
	    CHECK_CORNER=$$corner CHECK_LEVEL=$(FLOORPLAN_LEVEL) CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_SPEF=$(FINAL_SPEF) CHECK_OUT=$(CHECK_DIR)/clock \
	    $(LAYOUT_SHELL) checks/clock_tree.tcl > $$log 2>&1; \
	    status=$$?; \
	    tail -n 6 $$log; \
	    test $$status -eq 0 && grep -q '^clock_tree: PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0

# =============================================================================
# Clock-pin slew
# =============================================================================

# Bars in ns at the pins that a clock reaches on flops, clock gates and SRAMs,
# the same for every release. The typical bar is the sign-off bar for clock
# pins at typical, 150 ps. The kit's tree buffers (sg13g2_buf_2 to _16) have
# an output transition 1.54 to 1.63 times the typical one at slow and 0.65 to
# 0.69 times at fast, so the other bars are 150 ps scaled by 1.53 and 0.67,
# rounded to 10 ps. The kit's own limits at these pins (2.5 ns on flops, 0.38
# to 0.60 ns on SRAM clocks) are far looser and never bind. An SDC
# clock-path limit can only tighten a bar.
CLOCK_SLEW_BARS   = slow=0.230 typ=0.150 fast=0.100
CLOCK_SLEW_SOURCE = sign-off clock-pin bar at typical (150 ps), scaled to slow and fast by the transition ratios of the kit tree buffers

clock-slew:
	@$(call need,$(FINAL_DEF),clock_slew)
	@mkdir -p $(CHECK_DIR)/clock
	@CHECK_SHELL="$(LAYOUT_SHELL)" \
	    CHECK_SLEW_BARS="$(CLOCK_SLEW_BARS)" CHECK_SLEW_SOURCE="$(CLOCK_SLEW_SOURCE)" \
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
