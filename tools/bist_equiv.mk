# -----------------------------------------------------------------------------
# bist_equiv.mk  Self-test RTL against release 1.4, proof and lock-step
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# This file must be read after tools/lp_equiv.mk, which gives lp_equiv_files
# and LP_RTL_FILES, and after the Makefile's release 1.6 section (BIST_SRC).
BIST_EQUIV_DIR     ?= build/bist-equiv
BIST_EQUIV_BUDGET  ?= 1800
BIST_EQUIV_THREADS ?= 4
BIST_EQUIV_TOP     := checks/txseq_bist_equiv_top.sv
BIST_EQUIV_FAULT   := eco/faults/txseq_bist_idle_select.patch

BIST_RTL_FILES      = $(call lp_equiv_files,eco/design_bist.json)
BIST_STD_LIB        = $(firstword $(EQUIV_LIBS))
BIST_EQUIV_VERSION := s/CAP_VALUE = {8'h03,/CAP_VALUE = {8'h04,/

# =============================================================================
# Jobs (eqcheck)
# =============================================================================

# Both jobs box the six SRAMs and compare their input pins like ports, with
# both clocks listed and scan_en and test_mode held at 0 (function mode).
# own.yaml: the candidate's netlist against its own RTL, as the flow's job.
# seq.yaml: the same netlist against release 1.4's RTL in mode reset with
# free registers, from rst_n and presetn asserted together, each inside the
# one guard netlist (guard/guard.v).
# Arguments: job, golden folder, top, mode lines, run folder, guard file
define bist_equiv_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(2)/ref.v', $(if $(6),'$(6)'$(comma) )'$(2)/ref.v.boxes']" \
	    "  - ['net/net.v', $(if $(6),'$(6)'$(comma) )'$(2)/ref.v.boxes']" \
	    "verilog_design1_top: '$(3)'" \
	    "verilog_design2_top: '$(3)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    $(4) \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['synth/stages']" \
	    "threads: $(BIST_EQUIV_THREADS)" \
	    "budget_wall_s: $(BIST_EQUIV_BUDGET)" \
	    "report_json: $(1).json" \
	    "log_file: $(1).log" > $(5)/$(1).yaml
endef

BIST_EQUIV_RESET = "mode: reset" "registers: free" "reset: {rst_n: 0, presetn: 0}" "reset_cycles: 4"

# =============================================================================
# Run
# =============================================================================

# The guard turns an access to 0x048..0x064 into one at 0x068, unmapped in
# both releases (checks/txseq_bist_equiv_top.sv). It is synthesized once,
# with txseq as a box, and the same netlist wraps the golden and the
# candidate. CAP's version byte is masked in the golden: release 1.4 is
# copied with CAP_VALUE's version set to 0x04, so that the byte agrees
# wherever the constant flows, the core's unreset read data register
# included, and the rest of the word is still compared. The candidate's
# folder is copied first, because make bist-src may rewrite it during a
# long run. Each job's exit code is kept in JOB.status, 0 being the only
# pass.
# Arguments: run folder, candidate RTL folder and file list, golden RTL
# folder and file list
define run_bist_equiv
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/base $(1)/own $(1)/net $(1)/guard $(1)/synth $(1)/rtl
	cp $(addprefix $(2)/,$(notdir $(3))) $(1)/rtl/
	cp $(addprefix $(4)/,$(notdir $(5))) $(1)/golden/
	sed -i "$(BIST_EQUIV_VERSION)" $(1)/golden/txseq_regs.sv
	grep -q "CAP_VALUE = {8'h04," $(1)/golden/txseq_regs.sv
	gatesyn ref --top txseq $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	    --findings $(1)/base/findings.txt -o $(1)/base/ref.v $(addprefix $(1)/golden/,$(notdir $(5))) \
	    > $(1)/base_ref.log 2>&1
	gatesyn ref --top txseq $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	    --findings $(1)/own/findings.txt -o $(1)/own/ref.v $(addprefix $(1)/rtl/,$(notdir $(3))) > $(1)/own_ref.log 2>&1
	SYNTH_DIR=$(1)/synth RTL_FILES="$(addprefix $(1)/rtl/,$(notdir $(3)))" SYNTH_SDC=constraints/func.sdc \
	    SYNTH_MODULES=0 SYNTH_EFFORT=medium THREADS=$(BIST_EQUIV_THREADS) $(call run_synth,$(1)/synth)
	cp $(1)/synth/txseq.v $(1)/net/net.v
	gatesyn --top txseq_bist_equiv_top --lib $(BIST_STD_LIB) --blackbox txseq --same-polarity \
	    -o $(1)/guard/guard.v $(BIST_EQUIV_TOP) $(addprefix $(1)/golden/,$(notdir $(5))) > $(1)/guard.log 2>&1
	grep -q '^ *txseq u_design' $(1)/guard/guard.v
	$(call bist_equiv_job,own,own,txseq,"mode: replace",$(1),)
	$(call bist_equiv_job,seq,base,txseq_bist_equiv_top,$(BIST_EQUIV_RESET),$(1),guard/guard.v)
	@cd $$(realpath $(1)) && for job in own seq; do \
	  start=$$(date +%s.%N); \
	  eqcheck --config $$job.yaml > $$job.out 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  echo $$status > $$job.status; \
	  printf "$@ %s: exit %d, %.1f s\n" $$job $$status $$(echo "$$end - $$start" | bc); \
	  grep -h -m1 'Verdict:' $$job.log $$job.out 2>/dev/null | head -1 | sed 's/^\(\[[^]]*\] \)*/  /'; \
	  grep -h -m1 'Found difference for' $$job.log 2>/dev/null | sed 's/^\(\[[^]]*\] \)*/  /'; \
	done
endef

bist_equiv_status = own=$$(cat $(1)/own.status); seq=$$(cat $(1)/seq.status)

# =============================================================================
# Targets
# =============================================================================

# Only exit 0 of both jobs passes. A job from reset without an answer
# (exit 2) is reported OPEN and fails here, and the lock-step run
# (make bist-lockstep) stands in for it; a difference (exit 1) fails.
.PHONY: bist-rtl-equiv bist-rtl-equiv-base bist-rtl-equiv-fault
bist-rtl-equiv: $(BIST_SRC)/applied $(LP_SRC)/applied $(BIST_EQUIV_TOP)
	$(call run_bist_equiv,$(BIST_EQUIV_DIR)/bist,$(BIST_SRC)/rtl,$(BIST_RTL_FILES),$(LP_SRC)/rtl,$(LP_RTL_FILES))
	@$(call bist_equiv_status,$(BIST_EQUIV_DIR)/bist); \
	if [ "$$own" = 0 ] && [ "$$seq" = 0 ]; then echo "bist-rtl-equiv: PASS"; exit 0; fi; \
	if [ "$$own" = 0 ] && [ "$$seq" = 2 ]; then \
	  echo "bist-rtl-equiv: OPEN (own 0, seq 2), no answer from reset; the lock-step run stands in"; exit 1; fi; \
	echo "bist-rtl-equiv: FAIL (own $$own, seq $$seq)"; exit 1

# Release 1.4, with the golden's version byte, against the golden. It shows
# that the jobs and the guard pass on equal designs.
bist-rtl-equiv-base: $(LP_SRC)/applied $(BIST_EQUIV_TOP)
	rm -rf $(BIST_EQUIV_DIR)/base/src && mkdir -p $(BIST_EQUIV_DIR)/base/src
	cp -r $(LP_SRC)/rtl $(BIST_EQUIV_DIR)/base/src/rtl
	sed -i "$(BIST_EQUIV_VERSION)" $(BIST_EQUIV_DIR)/base/src/rtl/txseq_regs.sv
	$(call run_bist_equiv,$(BIST_EQUIV_DIR)/base/run,$(BIST_EQUIV_DIR)/base/src/rtl,$(LP_RTL_FILES),$(LP_SRC)/rtl,$(LP_RTL_FILES))
	@$(call bist_equiv_status,$(BIST_EQUIV_DIR)/base/run); \
	if [ "$$own" = 0 ] && [ "$$seq" = 0 ]; then echo "bist-rtl-equiv-base: PASS"; exit 0; fi; \
	echo "bist-rtl-equiv-base: FAIL (own $$own, seq $$seq)"; exit 1

# The planted fault goes on a copy of the release 1.6 tree, and the golden
# is release 1.6 itself, so that the difference found is the fault's and
# no other. The target passes only when the netlist matches its own RTL and
# the job from reset finds the difference (exit 1) at a strip's address
# bit 0.
BIST_EQUIV_FAULT_POINT := u_table\.strip\[[0-3]\]\.u_sram\.u_macro\.A_ADDR\[0\]

bist-rtl-equiv-fault: $(BIST_SRC)/applied $(BIST_EQUIV_TOP) $(BIST_EQUIV_FAULT)
	rm -rf $(BIST_EQUIV_DIR)/fault/src && mkdir -p $(BIST_EQUIV_DIR)/fault/src
	cp -r $(BIST_SRC)/rtl $(BIST_EQUIV_DIR)/fault/src/rtl
	patch -s -p1 -d $(BIST_EQUIV_DIR)/fault/src < $(BIST_EQUIV_FAULT)
	$(call run_bist_equiv,$(BIST_EQUIV_DIR)/fault/run,$(BIST_EQUIV_DIR)/fault/src/rtl,$(BIST_RTL_FILES),$(BIST_SRC)/rtl,$(BIST_RTL_FILES))
	@$(call bist_equiv_status,$(BIST_EQUIV_DIR)/fault/run); \
	if [ "$$own" = 0 ] && [ "$$seq" = 1 ] \
	   && grep -q 'Found difference for PO: .*$(BIST_EQUIV_FAULT_POINT)' $(BIST_EQUIV_DIR)/fault/run/seq.log; then \
	  echo "bist-rtl-equiv-fault: the fault is found"; exit 0; fi; \
	echo "bist-rtl-equiv-fault: FAIL (own $$own, seq $$seq)"; exit 1

# =============================================================================
# Lock-step run beside release 1.4 (Verilator)
# =============================================================================

# Every bench run of release 1.4 (eco/design_lp.json, its bench and kit
# macro models) drives checks/txseq_bist_lockstep.sv, in which release
# 1.4's RTL answers the bench and release 1.6's RTL takes the same inputs,
# with 0x048..0x064 moved to 0x068. The run stops at the first difference
# at an output port or SRAM macro input, the version byte of a CAP word
# aside. Both trees are copied with prefixed module names so that they can
# share one build. A run passes only with BENCH PASS, exit 0 and the
# wrapper's closing count.
BIST_LOCKSTEP_DIR        ?= build/bist-lockstep
BIST_LOCKSTEP_JOBS       ?= 4
BIST_LOCKSTEP_WRAPPER    := checks/txseq_bist_lockstep.sv
BIST_LOCKSTEP_FAULT_RUNS ?= workload modes focal
BIST_LOCKSTEP_SEED       ?= 1
BIST_LOCKSTEP_PERIOD      = $(shell $(PYTHON) -c 'import json; print(json.load(open("eco/design_lp.json"))["clocks"][0]["period_ns"])')
BIST_LOCKSTEP_BENCH       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_lp.json"))["bench"]["files"]))')
BIST_LOCKSTEP_RUNS        = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0].removeprefix("+test=") \
                              for p in json.load(open("eco/design_lp.json"))["bench"]["plusargs"]))')
BIST_LOCKSTEP_KIT         = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                            $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                            $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# Arguments: folder, release 1.6 RTL files
define bist_lockstep_build
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) checks/prefix_modules.py --prefix bist_ --out $(1)/bist --list $(1)/bist.f $(2)
	$(PYTHON) checks/prefix_modules.py --prefix lp_ --out $(1)/lp --list $(1)/lp.f $(LP_RTL_FILES)
	verilator --binary --timing -j $(BIST_LOCKSTEP_JOBS) -DFUNCTIONAL --top-module txseq_tb \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Mdir $(1)/verilator \
	    -f $(1)/bist.f -f $(1)/lp.f $(BIST_LOCKSTEP_WRAPPER) $(BIST_LOCKSTEP_BENCH) $(BIST_LOCKSTEP_KIT) \
	    > $(1)/verilator.build.log 2>&1 || (tail -40 $(1)/verilator.build.log; exit 1)
endef

# Arguments: folder; leaves one log per run and the list of failed runs
define bist_lockstep_runs
	@mkdir -p $(1)/logs
	@rm -f $(1)/failed; touch $(1)/failed; \
	for test in $(BIST_LOCKSTEP_RUNS); do \
	  log=$(1)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(1)/verilator/Vtxseq_tb +test=$$test +seed=$(BIST_LOCKSTEP_SEED) +period_ns=$(BIST_LOCKSTEP_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && grep -q '^lockstep: .* no difference' $$log \
	     && ! grep -q 'LOCKSTEP ERROR' $$log; then result="PASS"; else result="FAIL"; echo $$test >> $(1)/failed; fi; \
	  printf "%-18s %-5s exit %d %7.2f s  %s\n" $$test $$result $$status $$(echo "$$end - $$start" | bc) \
	    "$$(grep -m1 -h 'LOCKSTEP ERROR\|^lockstep: ' $$log)"; \
	done
endef

.PHONY: bist-lockstep bist-lockstep-fault
$(BIST_LOCKSTEP_DIR)/bist/verilator/Vtxseq_tb: $(BIST_SRC)/applied $(LP_SRC)/applied $(BIST_LOCKSTEP_WRAPPER) \
                                                checks/prefix_modules.py eco/design_bist.json eco/design_lp.json
	$(call bist_lockstep_build,$(BIST_LOCKSTEP_DIR)/bist,$(addprefix $(BIST_SRC)/rtl/,$(notdir $(BIST_RTL_FILES))))

bist-lockstep: $(BIST_LOCKSTEP_DIR)/bist/verilator/Vtxseq_tb
	$(call bist_lockstep_runs,$(BIST_LOCKSTEP_DIR)/bist)
	@if [ -s $(BIST_LOCKSTEP_DIR)/bist/failed ]; then \
	  echo "bist-lockstep: FAIL in $$(tr '\n' ' ' < $(BIST_LOCKSTEP_DIR)/bist/failed)"; exit 1; fi
	@echo "bist-lockstep: PASS, $(words $(BIST_LOCKSTEP_RUNS)) runs"

# The planted fault of bist-rtl-equiv-fault on a copy of the release 1.6
# tree. The target passes only when each of BIST_LOCKSTEP_FAULT_RUNS stops
# at a lock-step difference.
BIST_LOCKSTEP_FAULT_FILES = $(addprefix $(BIST_LOCKSTEP_DIR)/fault/src/rtl/,$(notdir $(BIST_RTL_FILES)))

$(BIST_LOCKSTEP_DIR)/fault/run/verilator/Vtxseq_tb: $(BIST_SRC)/applied $(LP_SRC)/applied $(BIST_LOCKSTEP_WRAPPER) \
                                                    checks/prefix_modules.py $(BIST_EQUIV_FAULT)
	rm -rf $(BIST_LOCKSTEP_DIR)/fault/src && mkdir -p $(BIST_LOCKSTEP_DIR)/fault/src
	cp -r $(BIST_SRC)/rtl $(BIST_LOCKSTEP_DIR)/fault/src/rtl
	patch -s -p1 -d $(BIST_LOCKSTEP_DIR)/fault/src < $(BIST_EQUIV_FAULT)
	$(call bist_lockstep_build,$(BIST_LOCKSTEP_DIR)/fault/run,$(BIST_LOCKSTEP_FAULT_FILES))

bist-lockstep-fault: $(BIST_LOCKSTEP_DIR)/fault/run/verilator/Vtxseq_tb
	$(call bist_lockstep_runs,$(BIST_LOCKSTEP_DIR)/fault/run)
	@caught=1; \
	for test in $(BIST_LOCKSTEP_FAULT_RUNS); do \
	  grep -q 'LOCKSTEP ERROR' $(BIST_LOCKSTEP_DIR)/fault/run/logs/$$test.log || { echo "bist-lockstep-fault: $$test did not stop"; caught=0; }; \
	done; \
	[ $$caught -eq 1 ] && echo "bist-lockstep-fault: the fault is caught by $(BIST_LOCKSTEP_FAULT_RUNS)"; \
	[ $$caught -eq 1 ]
