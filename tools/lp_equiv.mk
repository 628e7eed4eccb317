# -----------------------------------------------------------------------------
# lp_equiv.mk  Low-power RTL proved against release 1.3 RTL
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# This file must be read after the Makefile, whose release 1.4 section sets
# LP_SRC and SHOT_SRC and whose flow.mk gives EQUIV_LIBS and run_synth.

LP_EQUIV_DIR     ?= build/lp-equiv
LP_EQUIV_BUDGET  ?= 1800
LP_EQUIV_THREADS ?= 4
LP_EQUIV_FAULT   := eco/faults/txseq_lp_sram_hold.patch

lp_equiv_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
LPBASE_RTL_FILES = $(call lp_equiv_files,eco/design_lpbase.json)
LP_RTL_FILES     = $(call lp_equiv_files,eco/design_lp.json)

# =============================================================================
# Jobs (eqcheck)
# =============================================================================

# Both jobs box the six SRAMs and compare their input pins like ports, with
# both clocks listed and scan_en and test_mode held at 0 (function mode).
# own.yaml: the candidate's netlist against its own RTL, as the flow's job.
# seq.yaml: the same netlist against release 1.3's RTL in mode reset with
# free registers, from rst_n and presetn asserted together.
define lp_equiv_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(2)/ref.v', '$(2)/ref.v.boxes']" \
	    "  - ['net/net.v', '$(2)/ref.v.boxes']" \
	    "verilog_design1_top: 'txseq'" \
	    "verilog_design2_top: 'txseq'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    "mode: $(3)" \
	    $(4) \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['synth/stages']" \
	    "threads: $(LP_EQUIV_THREADS)" \
	    "budget_wall_s: $(LP_EQUIV_BUDGET)" \
	    "report_json: $(1).json" \
	    "log_file: $(1).log" > $(5)/$(1).yaml
endef

LP_EQUIV_RESET = "registers: free" "reset: {rst_n: 0, presetn: 0}" "reset_cycles: 4"

# =============================================================================
# Run
# =============================================================================

# eqcheck refuses a candidate in word-level cells ("parameters on an
# instance", exit 3), so the candidate RTL goes through tools/synth.tcl and
# the proof is split in two: netlist against its own RTL, then netlist
# against release 1.3 from reset. Release 1.3 stays in word-level cells.
# The candidate's folder is copied first, because make lp-src may rewrite it
# during a long run. Each job's exit code is kept in JOB.status, 0 being the
# only pass.
define run_lp_equiv
	rm -rf $(1) && mkdir -p $(1)/base $(1)/own $(1)/net $(1)/synth $(1)/rtl
	cp $(addprefix $(2)/,$(notdir $(LP_RTL_FILES))) $(1)/rtl/
	gatesyn ref --top txseq $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	    --findings $(1)/base/findings.txt -o $(1)/base/ref.v $(LPBASE_RTL_FILES) > $(1)/base_ref.log 2>&1
	gatesyn ref --top txseq $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	    --findings $(1)/own/findings.txt -o $(1)/own/ref.v $(addprefix $(1)/rtl/,$(notdir $(LP_RTL_FILES))) > $(1)/own_ref.log 2>&1
	SYNTH_DIR=$(1)/synth RTL_FILES="$(addprefix $(1)/rtl/,$(notdir $(LP_RTL_FILES)))" SYNTH_SDC=constraints/func.sdc \
	    SYNTH_MODULES=0 SYNTH_EFFORT=medium THREADS=$(LP_EQUIV_THREADS) $(call run_synth,$(1)/synth)
	cp $(1)/synth/txseq.v $(1)/net/net.v
	$(call lp_equiv_job,own,own,replace,,$(1))
	$(call lp_equiv_job,seq,base,reset,$(LP_EQUIV_RESET),$(1))
	@cd $$(realpath $(1)) && for job in own seq; do \
	  start=$$(date +%s.%N); \
	  eqcheck --config $$job.yaml > $$job.out 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  echo $$status > $$job.status; \
	  printf "lp-rtl-equiv %s: exit %d, %.1f s\n" $$job $$status $$(echo "$$end - $$start" | bc); \
	  grep -h -m1 'Verdict:' $$job.log $$job.out 2>/dev/null | head -1 | sed 's/^\(\[[^]]*\] \)*/  /'; \
	  grep -h -m1 'Found difference for' $$job.log 2>/dev/null | sed 's/^\(\[[^]]*\] \)*/  /'; \
	done
endef

# =============================================================================
# Targets
# =============================================================================

# No answer (exit 2) fails as a difference does. The lock-step simulation
# (make -f tools/sim.mk lockstep LP=1) stands in for it then.
.PHONY: lp-rtl-equiv lp-rtl-equiv-base lp-rtl-equiv-fault
lp-rtl-equiv: $(LP_SRC)/applied $(SHOT_SRC)/applied
	$(call run_lp_equiv,$(LP_EQUIV_DIR)/lp,$(LP_SRC)/rtl)
	@own=$$(cat $(LP_EQUIV_DIR)/lp/own.status); seq=$$(cat $(LP_EQUIV_DIR)/lp/seq.status); \
	if [ "$$own" = 0 ] && [ "$$seq" = 0 ]; then echo "lp-rtl-equiv: PASS"; exit 0; fi; \
	if [ "$$seq" = 2 ]; then echo "lp-rtl-equiv: no answer from reset, the lock-step run has to stand in"; fi; \
	echo "lp-rtl-equiv: FAIL (own $$own, seq $$seq)"; exit 1

# Release 1.3 against itself, which the low-power tree equalled before its
# RTL patch. It shows that the jobs pass on equal designs.
lp-rtl-equiv-base: $(SHOT_SRC)/applied
	$(call run_lp_equiv,$(LP_EQUIV_DIR)/base,$(SHOT_SRC)/rtl)
	@own=$$(cat $(LP_EQUIV_DIR)/base/own.status); seq=$$(cat $(LP_EQUIV_DIR)/base/seq.status); \
	if [ "$$own" = 0 ] && [ "$$seq" = 0 ]; then echo "lp-rtl-equiv-base: PASS"; exit 0; fi; \
	echo "lp-rtl-equiv-base: FAIL (own $$own, seq $$seq)"; exit 1

# The planted fault holds the surface SRAM address register for one cycle
# after a store. It goes on a copy of release 1.3's tree, because the
# low-power patch rewrites those pin registers. The target passes only when
# the netlist matches its own RTL and the job from reset finds the
# difference (exit 1).
lp-rtl-equiv-fault: $(SHOT_SRC)/applied $(LP_EQUIV_FAULT)
	rm -rf $(LP_EQUIV_DIR)/fault/src && mkdir -p $(LP_EQUIV_DIR)/fault/src
	cp -r $(SHOT_SRC)/rtl $(LP_EQUIV_DIR)/fault/src/rtl
	patch -s -p1 -d $(LP_EQUIV_DIR)/fault/src < $(LP_EQUIV_FAULT)
	$(call run_lp_equiv,$(LP_EQUIV_DIR)/fault/run,$(LP_EQUIV_DIR)/fault/src/rtl)
	@own=$$(cat $(LP_EQUIV_DIR)/fault/run/own.status); seq=$$(cat $(LP_EQUIV_DIR)/fault/run/seq.status); \
	if [ "$$own" = 0 ] && [ "$$seq" = 1 ]; then echo "lp-rtl-equiv-fault: the fault is found"; exit 0; fi; \
	echo "lp-rtl-equiv-fault: FAIL (own $$own, seq $$seq)"; exit 1

# =============================================================================
# Clock gates read as load enables (eqcheck)
# =============================================================================

# Both RTLs are copied with every txseq_clock_gate turned into a load enable
# (checks/gate_enables.py), so that no gate latch is left without a partner
# and the registers of the two releases pair one to one. Each reading is
# proved against its original with the gate cell as a behavioural latch
# (checks/sg13g2_slgcp_1.v), and the enable reading of release 1.4 is proved
# against that of release 1.3 from reset.
LP_SEQ_DIR     ?= build/lp-seq
LP_SEQ_BUDGET  ?= 2400
LP_SEQ_THREADS ?= 4
LP_GATE_MODEL  := checks/sg13g2_slgcp_1.v
LP_GATE_CASES  := checks/gate_enable_cases.sv
LP_SRAM_LIBS    = $(filter $(SRAM_DIR)/%,$(EQUIV_LIBS))
LP_SEQ_NAMES    = $(notdir $(LP_RTL_FILES))

# The job name, golden folder, candidate tree, mode lines and budget.
define lp_gates_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['$(2)/ref.v', '$(2)/ref.v.boxes']" \
	    "  - ['net/$(3)/net.v', '$(2)/ref.v.boxes']" \
	    "verilog_design1_top: 'txseq'" \
	    "verilog_design2_top: 'txseq'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	    $(4) \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['synth/$(3)/stages']" \
	    "threads: $(LP_SEQ_THREADS)" \
	    "budget_wall_s: $(5)" \
	    "report_json: $(1).json" \
	    "log_file: $(1).log" > $(6)/$(1).yaml
endef

LP_SEQ_RESET   = "mode: reset" "registers: free" "reset: {rst_n: 0, presetn: 0}" "reset_cycles: 4"
LP_SEQ_REPLACE = "mode: replace"

# The data registers without reset power up alike in both releases, bit for
# bit where they pair. With each powering up on its own, a held register of
# release 1.4 keeps its power-up value where release 1.3 reloads the same
# register, and the search spent its share on those differences.
LP_SEQ_UNSET   ?= coupled

# One latch gate of each shape found in the core, with an asynchronous
# reset, a nested gate and an enable straight from an input. The gate must
# prove equal to its enable reading with the latch open while CLK is low,
# and differ when the latch is open while CLK is high.
define lp_gate_cells
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/wrong/ref $(1)/net $(1)/wrong/net $(1)/rtl
	sed 's/if (!CLK)/if (CLK)/' $(LP_GATE_MODEL) > $(1)/wrong/high_phase_gate.v
	grep -q 'if (CLK)' $(1)/wrong/high_phase_gate.v
	$(PYTHON) checks/gate_enables.py --out $(1)/rtl $(LP_GATE_CASES)
	gatesyn ref --top txseq_gate_enable_cases -o $(1)/ref/ref.v \
	    rtl/txseq_clock_gate.sv $(LP_GATE_MODEL) $(LP_GATE_CASES) > $(1)/ref.log 2>&1
	gatesyn ref --top txseq_gate_enable_cases -o $(1)/wrong/ref/ref.v \
	    rtl/txseq_clock_gate.sv $(1)/wrong/high_phase_gate.v $(LP_GATE_CASES) > $(1)/wrong/ref.log 2>&1
	gatesyn --top txseq_gate_enable_cases --lib $(firstword $(EQUIV_LIBS)) --same-polarity \
	    -o $(1)/net/net.v $(1)/rtl/$(notdir $(LP_GATE_CASES)) > $(1)/synth.log 2>&1
	cp $(1)/net/net.v $(1)/wrong/net/net.v
	for folder in $(1) $(1)/wrong; do printf '%s\n' \
	    "input_paths:" \
	    "  - ref/ref.v" \
	    "  - net/net.v" \
	    "verilog_design1_top: 'txseq_gate_enable_cases'" \
	    "verilog_design2_top: 'txseq_gate_enable_cases'" \
	    "liberty_files: ['$(firstword $(EQUIV_LIBS))']" \
	    "coarse_cells: true" \
	    "mode: reset" \
	    "registers: free" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 1" \
	    "clock: clk" \
	    "threads: 1" \
	    "budget_wall_s: 300" \
	    "report_json: cell.json" \
	    "log_file: cell.log" > $$folder/cell.yaml; done
endef

# Copies of both trees and their enable readings, the candidate's enable
# reading synthesized (with release 1.3's for the closing link), and the
# five jobs. The gated references keep the SRAM libraries alone, so the gate
# cell is read from its behavioural model.
define run_lp_gates
	rm -rf $(1) && mkdir -p $(1)/src/lp $(1)/src/base $(1)/gated/lp $(1)/gated/base \
	    $(1)/ref/lp $(1)/ref/base $(1)/net/lp $(1)/net/base $(1)/synth/lp $(1)/synth/base
	cp $(addprefix $(2)/,$(LP_SEQ_NAMES)) $(1)/src/lp/
	cp $(addprefix $(3)/,$(LP_SEQ_NAMES)) $(1)/src/base/
	$(call lp_gate_cells,$(1)/cell)
	for tree in lp base; do \
	  $(PYTHON) checks/gate_enables.py --clock pclk --out $(1)/enables/$$tree --report $(1)/enables/$$tree.txt \
	      $(addprefix $(1)/src/$$tree/,$(LP_SEQ_NAMES)) || exit 1; \
	  gatesyn ref --top txseq $(foreach lib,$(LP_SRAM_LIBS),--lib $(lib)) -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	      --findings $(1)/gated/$$tree/findings.txt -o $(1)/gated/$$tree/ref.v \
	      $(LP_GATE_MODEL) $(addprefix $(1)/src/$$tree/,$(LP_SEQ_NAMES)) > $(1)/gated_$$tree.log 2>&1 || exit 1; \
	  gatesyn ref --top txseq $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G COUPLANT_ENGINES=$(COUPLANT_ENGINES) \
	      --findings $(1)/ref/$$tree/findings.txt -o $(1)/ref/$$tree/ref.v \
	      $(addprefix $(1)/enables/$$tree/,$(LP_SEQ_NAMES)) > $(1)/ref_$$tree.log 2>&1 || exit 1; \
	  SYNTH_DIR=$(1)/synth/$$tree RTL_FILES="$(addprefix $(1)/enables/$$tree/,$(LP_SEQ_NAMES))" \
	      SYNTH_SDC=constraints/func.sdc SYNTH_MODULES=0 SYNTH_EFFORT=medium THREADS=$(LP_SEQ_THREADS) \
	      $(call run_synth,$(1)/synth/$$tree) || exit 1; \
	  cp $(1)/synth/$$tree/txseq.v $(1)/net/$$tree/net.v; \
	done
	$(call lp_gates_job,lp_gates,gated/lp,lp,$(LP_SEQ_RESET),600,$(1))
	$(call lp_gates_job,lp_own,ref/lp,lp,$(LP_SEQ_REPLACE),600,$(1))
	$(call lp_gates_job,seq,ref/base,lp,$(LP_SEQ_RESET) "unset_registers: $(LP_SEQ_UNSET)",$(LP_SEQ_BUDGET),$(1))
	$(call lp_gates_job,base_own,ref/base,base,$(LP_SEQ_REPLACE),600,$(1))
	$(call lp_gates_job,base_gates,gated/base,base,$(LP_SEQ_RESET),600,$(1))
	@cd $$(realpath $(1)) && for job in cell/cell cell/wrong/cell lp_gates lp_own base_own base_gates seq; do \
	  start=$$(date +%s.%N); \
	  (cd $$(dirname $$job) && eqcheck --config $$(basename $$job).yaml > $$(basename $$job).out 2>&1); \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  echo $$status > $$job.status; \
	  printf "lp-rtl-equiv-gates %s: exit %d, %.1f s\n" $$job $$status $$(echo "$$end - $$start" | bc); \
	  grep -h -m1 'Verdict:' $$job.log $$job.out 2>/dev/null | head -1 | sed 's/^\(\[[^]]*\] \)*/  /'; \
	  grep -h -m1 'Found difference for' $$job.log 2>/dev/null | sed 's/^\(\[[^]]*\] \)*/  /'; \
	done
endef

# The exit codes in job order: the gate cell, the gate cell with its latch
# on the wrong phase, then the five design jobs.
lp_gates_status = $$(cd $(1) && cat cell/cell.status cell/wrong/cell.status lp_gates.status lp_own.status \
                     base_own.status base_gates.status seq.status 2>/dev/null | tr '\n' ' ')

# =============================================================================
# Targets with the gates read as enables
# =============================================================================

# Only exit 0 of every proof passes. A seq job without an answer (exit 2)
# leaves the lock-step run standing in, as for lp-rtl-equiv.
.PHONY: lp-rtl-equiv-gates lp-rtl-equiv-gates-fault
lp-rtl-equiv-gates: $(LP_SRC)/applied $(SHOT_SRC)/applied
	$(call run_lp_gates,$(LP_SEQ_DIR)/lp,$(LP_SRC)/rtl,$(SHOT_SRC)/rtl)
	@status="$(call lp_gates_status,$(LP_SEQ_DIR)/lp)"; \
	if [ "$$status" = "0 1 0 0 0 0 0 " ]; then echo "lp-rtl-equiv-gates: PASS"; exit 0; fi; \
	echo "lp-rtl-equiv-gates: FAIL (exit codes $$status)"; exit 1

# The planted fault holds the surface SRAM address register for one cycle
# after a store. It goes on the golden side here, a copy of release 1.3,
# so that the candidate is the real release 1.4. The target passes only
# when every gate reading holds and the job from reset finds the
# difference (exit 1).
lp-rtl-equiv-gates-fault: $(LP_SRC)/applied $(SHOT_SRC)/applied $(LP_EQUIV_FAULT)
	rm -rf $(LP_SEQ_DIR)/fault/src && mkdir -p $(LP_SEQ_DIR)/fault/src
	cp -r $(SHOT_SRC)/rtl $(LP_SEQ_DIR)/fault/src/rtl
	patch -s -p1 -d $(LP_SEQ_DIR)/fault/src < $(LP_EQUIV_FAULT)
	$(call run_lp_gates,$(LP_SEQ_DIR)/fault/run,$(LP_SRC)/rtl,$(LP_SEQ_DIR)/fault/src/rtl)
	@status="$(call lp_gates_status,$(LP_SEQ_DIR)/fault/run)"; \
	if [ "$$status" = "0 1 0 0 0 0 1 " ]; then echo "lp-rtl-equiv-gates-fault: the fault is found"; exit 0; fi; \
	echo "lp-rtl-equiv-gates-fault: FAIL (exit codes $$status)"; exit 1
