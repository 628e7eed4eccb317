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
