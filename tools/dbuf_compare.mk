# -----------------------------------------------------------------------------
# dbuf_compare.mk  Release 1.7 traces against release 1.6, in order
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON            ?= python3
DBUF_COMPARE_DIR  ?= build/dbuf-compare
DBUF_COMPARE_JOBS ?= 3
DBUF_COMPARE_SEED ?= 1

# =============================================================================
# Inputs
# =============================================================================

DBUF_COMPARE_DESIGN  := eco/design_dbuf.json
DBUF_COMPARE_SCRIPT  := checks/txseq_dbuf_compare.py
DBUF_COMPARE_MONITOR := checks/txseq_dbuf_compare_monitor.sv
DBUF_COMPARE_PROBES  := checks/txseq_dbuf_compare_probes.sv
DBUF_COMPARE_FAULT   := eco/faults/txseq_dbuf_bank_select.patch
DBUF_COMPARE_SELF    := $(firstword $(MAKEFILE_LIST))

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

DBUF_COMPARE_DBUF_RTL := $(call design_files,eco/design_dbuf.json)
DBUF_COMPARE_BIST_RTL := $(call design_files,eco/design_bist.json)
DBUF_COMPARE_BENCH    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DBUF_COMPARE_DESIGN)"))["bench"]["files"]))')
DBUF_COMPARE_RUNS     := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].removeprefix("+test=") \
                           for p in json.load(open("$(DBUF_COMPARE_DESIGN)"))["bench"]["plusargs"]))')
DBUF_COMPARE_PERIOD   := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DBUF_COMPARE_DESIGN)"))["clocks"][0]["period_ns"])')

# Both releases run under release 1.7's bench copy with the project's SRAM
# models, the two-port one included.
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

DBUF_COMPARE_MODELS := tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
                       tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
DBUF_COMPARE_KIT    := $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(CELL_DIR)/sg13g2_stdcell.v $(CELL_DIR)/sg13g2_udp.v

DBUF_SRC := build/dbuf/src
BIST_SRC := build/bist/src

# =============================================================================
# Builds (Verilator)
# =============================================================================

# Each release is a binary of its own, since both have the top txseq. The
# testbench's initial process comes out as a few large C++ units, the
# largest of about 12 MB, which alone takes about 7 minutes at -Os. Every
# unit over 1 MB is therefore compiled at -O0 and the rest at the usual
# -Os. The runs take as long as with an all -Os build, since the time goes
# to the design's evaluation. The precompiled header is made at -Os, which
# an -O0 compile cannot use, so those units read the plain header.
# Arguments: folder, RTL files, extra files, extra options
define dbuf_compare_build
	rm -rf $(1)/verilator && mkdir -p $(1)
	verilator --cc --exe --main --timing -DFUNCTIONAL --top-module txseq_tb $(4) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Mdir $(1)/verilator \
	    $(2) $(DBUF_COMPARE_BENCH) $(DBUF_COMPARE_MONITOR) $(3) $(DBUF_COMPARE_MODELS) $(DBUF_COMPARE_KIT) \
	    > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
	{ echo "include Vtxseq_tb.mk"; \
	  for unit in $$(find $(1)/verilator -name 'Vtxseq_tb*.cpp' -size +1M -printf '%f\n'); do \
	    echo "$${unit%.cpp}.o: OPT_FAST = -O0"; echo "$${unit%.cpp}.o: VK_PCH_I_FAST ="; \
	  done; \
	} > $(1)/verilator/compare.mk
	$(MAKE) --no-print-directory -C $(1)/verilator -f compare.mk >> $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
endef

$(DBUF_COMPARE_DIR)/dbuf/verilator/Vtxseq_tb: $(DBUF_SRC)/applied $(DBUF_COMPARE_MONITOR) $(DBUF_COMPARE_MODELS) $(DBUF_COMPARE_SELF)
	$(call dbuf_compare_build,$(DBUF_COMPARE_DIR)/dbuf,$(DBUF_COMPARE_DBUF_RTL),)

# Release 1.6 is built without its assertions. Release 1.7's bench runs a
# scan shift window with the clocks running, in which test_mode opens every
# clock gate, and release 1.6's held-register assertions (window_held among
# them) then fail and would stop the run before its trace is complete.
$(DBUF_COMPARE_DIR)/bist/verilator/Vtxseq_tb: $(BIST_SRC)/applied $(DBUF_SRC)/applied $(DBUF_COMPARE_MONITOR) \
                                              $(DBUF_COMPARE_PROBES) $(DBUF_COMPARE_MODELS) $(DBUF_COMPARE_SELF)
	$(call dbuf_compare_build,$(DBUF_COMPARE_DIR)/bist,$(DBUF_COMPARE_BIST_RTL),$(DBUF_COMPARE_PROBES),--no-assert)

# The planted fault goes on a copy of release 1.7's RTL.
DBUF_COMPARE_FAULT_SRC := $(DBUF_COMPARE_DIR)/fault-src
DBUF_COMPARE_FAULT_RTL  = $(patsubst $(DBUF_SRC)/%,$(DBUF_COMPARE_FAULT_SRC)/%,$(DBUF_COMPARE_DBUF_RTL))

$(DBUF_COMPARE_DIR)/fault/verilator/Vtxseq_tb: $(DBUF_SRC)/applied $(DBUF_COMPARE_FAULT) $(DBUF_COMPARE_MONITOR) \
                                               $(DBUF_COMPARE_MODELS) $(DBUF_COMPARE_SELF)
	rm -rf $(DBUF_COMPARE_FAULT_SRC) && mkdir -p $(DBUF_COMPARE_FAULT_SRC)
	cp -r $(DBUF_SRC)/rtl $(DBUF_COMPARE_FAULT_SRC)/rtl
	patch -s -p1 -d $(DBUF_COMPARE_FAULT_SRC) < $(DBUF_COMPARE_FAULT)
	$(call dbuf_compare_build,$(DBUF_COMPARE_DIR)/fault,$(DBUF_COMPARE_FAULT_RTL),)

# =============================================================================
# Runs
# =============================================================================

# Every run leaves SIDE/runs/RUN.trace, .log and .exit (the simulator's exit
# code). Release 1.6 takes its own arguments, as the compare script writes
# them (a surface fault confined to one port goes on its only port).
# Arguments: side, plusargs folder
define dbuf_compare_side
$(DBUF_COMPARE_DIR)/$(1)/runs/%.exit: $(DBUF_COMPARE_DIR)/$(1)/verilator/Vtxseq_tb $(DBUF_COMPARE_DIR)/plusargs/$(2)/stamp
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/$$*.trace
	@$$< $$$$(cat $(DBUF_COMPARE_DIR)/plusargs/$(2)/$$*) +seed=$(DBUF_COMPARE_SEED) +period_ns=$(DBUF_COMPARE_PERIOD) \
	    +compare_trace=$$(@D)/$$*.trace > $$(@D)/$$*.log 2>&1; echo $$$$? > $$@
endef

$(eval $(call dbuf_compare_side,dbuf,dbuf))
$(eval $(call dbuf_compare_side,bist,bist))
$(eval $(call dbuf_compare_side,fault,dbuf))

$(DBUF_COMPARE_DIR)/plusargs/%/stamp: $(DBUF_COMPARE_DESIGN) $(DBUF_COMPARE_SCRIPT)
	rm -rf $(@D)
	$(PYTHON) $(DBUF_COMPARE_SCRIPT) plusargs --design $(DBUF_COMPARE_DESIGN) --out $(@D) $(if $(filter bist,$*),--reference)
	touch $@

dbuf_compare_exits = $(foreach run,$(DBUF_COMPARE_RUNS),$(DBUF_COMPARE_DIR)/$(1)/runs/$(run).exit)

# =============================================================================
# Targets
# =============================================================================

# Sources first, then the builds and runs of both sides in parallel within
# DBUF_COMPARE_JOBS threads, then the comparison of each run. The
# comparison exits 0 when every run compares equal, 1 when a run differs
# or release 1.7's bench fails it, and 2 when a trace or a verdict is
# missing or a run is cut short.
# Arguments: target, candidate side
define dbuf_compare_run
	@mkdir -p $(DBUF_COMPARE_DIR)
	@date +%s.%N > $(DBUF_COMPARE_DIR)/$(1).start
	$(MAKE) --no-print-directory -f Makefile dbuf-src
	$(MAKE) --no-print-directory -f $(DBUF_COMPARE_SELF) -j$(DBUF_COMPARE_JOBS) \
	    $(call dbuf_compare_exits,$(2)) $(call dbuf_compare_exits,bist)
	@$(PYTHON) $(DBUF_COMPARE_SCRIPT) compare --design $(DBUF_COMPARE_DESIGN) \
	    --candidate $(DBUF_COMPARE_DIR)/$(2)/runs --reference $(DBUF_COMPARE_DIR)/bist/runs \
	    | tee $(DBUF_COMPARE_DIR)/$(1).txt; \
	echo $$? > $(DBUF_COMPARE_DIR)/$(1).status; \
	printf "$(1): %d runs in %.0f s\n" $(words $(DBUF_COMPARE_RUNS)) \
	    $$(echo "$$(date +%s.%N) - $$(cat $(DBUF_COMPARE_DIR)/$(1).start)" | bc)
endef

.PHONY: dbuf-compare dbuf-compare-fault dbuf-compare-check

dbuf-compare:
	$(call dbuf_compare_run,$@,dbuf)
	@status=$$(cat $(DBUF_COMPARE_DIR)/$@.status); \
	case $$status in \
	  0) echo "$@: PASS, every run compares equal and passes release 1.7's bench"; exit 0;; \
	  1) echo "$@: FAIL, a run differs or release 1.7's bench fails it (comparison exit 1)";; \
	  2) echo "$@: FAIL, a trace or verdict is missing or a run was cut short (comparison exit 2)";; \
	  *) echo "$@: FAIL (comparison exit $$status)";; \
	esac; exit 1

# The planted fault passes only when every trace is complete and at least
# one run differs.
dbuf-compare-fault:
	$(call dbuf_compare_run,$@,fault)
	@status=$$(cat $(DBUF_COMPARE_DIR)/$@.status); \
	if [ "$$status" = 1 ] && grep -q ' DIFFERENT ' $(DBUF_COMPARE_DIR)/$@.txt; then \
	  echo "$@: the fault is caught, $$(grep -c ' DIFFERENT ' $(DBUF_COMPARE_DIR)/$@.txt) runs differ"; exit 0; fi; \
	echo "$@: FAIL (comparison exit $$status, 1 expected)"; exit 1

# The compare script on altered traces: each law, sample, read, verdict and
# completeness rule must fail on its own alteration and pass on what it
# leaves out.
dbuf-compare-check:
	$(PYTHON) -m pytest -q checks/txseq_dbuf_compare_test.py
