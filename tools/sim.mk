# -----------------------------------------------------------------------------
# sim.mk  Testbench runs in Verilator and Poppy
# -----------------------------------------------------------------------------
#
#   make -f tools/sim.mk bench          every run in Verilator
#   make -f tools/sim.mk run TEST=apb   one run in Verilator
#   make -f tools/sim.mk poppy          every run in Poppy, four-state
#   make -f tools/sim.mk poppy-random   every run from a random start state
#   make -f tools/sim.mk engines        workload with 1, 2 and 3 engines in Poppy
#   make -f tools/sim.mk periods        every run at each of PERIODS and SEEDS
#   make -f tools/sim.mk shot-fault     release 1.3 runs on a faulty shot index
#   make -f tools/sim.mk lockstep       every run beside release 1.3's RTL (LP=1)
#   make -f tools/sim.mk lp-fault       release 1.4 runs on a late column wake
#   make -f tools/sim.mk lp-slow-fault  release 1.4 runs on a stale slowness line
#   make -f tools/sim.mk lp-close-fault release 1.4 runs on gates that shut early
#   make -f tools/sim.mk dbuf-engines   release 1.7 columns at 1 and 3 engines
#   make -f tools/sim.mk dbuf-scan      release 1.7 SRAM access counts, missing scan gate
#
# With ECO=1 each target runs the release 1.1 copy that make eco-src leaves
# in build/eco/src, with the runs that eco/design.json lists; with SHOT=1
# the release 1.3 copy that make shot-src leaves in build/shot/src, with the
# runs of eco/design_shot.json; with LP=1 the release 1.4 copy that make
# lp-src leaves in build/lp/src, with the runs of eco/design_lp.json, whose
# clk period is 7.14 ns; with BIST=1 the release 1.6 copy that make bist-src
# leaves in build/bist/src, with the runs of eco/design_bist.json, each with
# all the plusargs that the design file gives it, and the project's macro
# models of tb/sram, which plant the faults that a run names, in place of the
# kit's cell wrappers; with DBUF=1 the release 1.7 copy that make dbuf-src
# leaves in build/dbuf/src, as BIST=1 does, with the two-port model too. PERIOD sets the clk period of the other targets, by
# default the design's, and ENGINE_DIR the folder of the engine-count runs.

SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c

ECO       ?=
SHOT      ?=
LP        ?=
BIST      ?=
DBUF      ?=
ifneq ($(DBUF),)
BIST      := 1
ECO       := 1
DESIGN    := eco/design_dbuf.json
SRC_DIR   := build/dbuf/src/
BENCH_DIR := build/dbuf/bench
else ifneq ($(BIST),)
ECO       := 1
DESIGN    := eco/design_bist.json
SRC_DIR   := build/bist/src/
BENCH_DIR := build/bist/bench
else ifneq ($(LP),)
ECO       := 1
DESIGN    := eco/design_lp.json
SRC_DIR   := build/lp/src/
BENCH_DIR := build/lp/bench
else ifneq ($(SHOT),)
ECO       := 1
DESIGN    := eco/design_shot.json
SRC_DIR   := build/shot/src/
BENCH_DIR := build/shot/bench
else
DESIGN    := $(if $(ECO),eco/design.json,design.json)
SRC_DIR   := $(if $(ECO),build/eco/src/,)
BENCH_DIR := $(if $(ECO),build/eco/bench,build/bench)
endif
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
TB_FILES  := $(addprefix $(SRC_DIR),tb/txseq_tb_sample_bus.sv tb/txseq_tb_law_monitor.sv tb/txseq_tb_apb_monitor.sv tb/txseq_tb.sv)
ifneq ($(DBUF),)
# The release 1.7 bench adds its SRAM access probes, so its files are the
# design file's.
TB_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
MACRO_FILES := tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
               tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
else ifneq ($(BIST),)
MACRO_FILES := tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
else
MACRO_FILES := $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
endif
KIT_FILES := $(MACRO_FILES) \
             $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(if $(DBUF),$(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
             $(CELL_DIR)/sg13g2_stdcell.v \
             $(CELL_DIR)/sg13g2_udp.v

RUNS      := workload modes focal midframe trigger reset_traffic reset_sweep_core reset_sweep_apb apb
ifneq ($(ECO),)
RUNS      := $(shell python3 -c "import json; print(' '.join(p.split()[0].removeprefix('+test=') for p in json.load(open('$(DESIGN)'))['bench']['plusargs']))")
endif
TEST      ?= workload
SEED      ?= 1
JOBS      ?= 2
PERIOD    ?= $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")

# A run's plusargs: +test=NAME, or with BIST=1 the design file's whole entry,
# kept in one file a run under PLUSARG_DIR.
PLUSARG_DIR := $(BENCH_DIR)/plusargs
PLUSARGS    := $(if $(BIST),$(PLUSARG_DIR)/stamp)
run_args     = $(if $(BIST),$$(cat $(PLUSARG_DIR)/$(1)),+test=$(1))

$(PLUSARG_DIR)/stamp: $(DESIGN)
	rm -rf $(PLUSARG_DIR) && mkdir -p $(PLUSARG_DIR)
	python3 -c "import json; [open('$(PLUSARG_DIR)/' + p.split()[0].removeprefix('+test='), 'w').write(p + '\n') \
	  for p in json.load(open('$(DESIGN)'))['bench']['plusargs']]"
	touch $@

# =============================================================================
# Verilator
# =============================================================================

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -DFUNCTIONAL --top-module txseq_tb \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

VERILATOR_BIN := $(BENCH_DIR)/verilator/Vtxseq_tb

$(VERILATOR_BIN): $(RTL_FILES) $(TB_FILES) $(MACRO_FILES) $(DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator $(RTL_FILES) $(TB_FILES) $(KIT_FILES) \
	  > $(BENCH_DIR)/verilator.build.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.build.log; exit 1)

.PHONY: bench run periods poppy poppy-random engines shot-fault clean

# A run passes only when its last line is BENCH PASS.
bench: $(VERILATOR_BIN) $(PLUSARGS)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for test in $(RUNS); do \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) $(call run_args,$$test) +seed=$(SEED) +period_ns=$(PERIOD) > $(BENCH_DIR)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$test.log | tail -1); \
	  printf "%-18s %-12s %6.2f s\n" $$test "$$result" $$(echo "$$end - $$start" | bc); \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

run: $(VERILATOR_BIN) $(PLUSARGS)
	$(VERILATOR_BIN) $(call run_args,$(TEST)) +seed=$(SEED) +period_ns=$(PERIOD)

# =============================================================================
# Period sweep
# =============================================================================

# Runs go PARALLEL at a time. The table gives, for each run and period, the
# seeds whose last line is BENCH PASS, and each failing log follows it.
PERIODS   ?= 6.0 6.25 6.6 7.14 7.2
SEEDS     ?= 1 2 3 4 5
PARALLEL  ?= 4
SWEEP_DIR := $(BENCH_DIR)/periods

periods: $(VERILATOR_BIN) $(PLUSARGS)
	@rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_DIR)
	@start=$$(date +%s.%N); \
	for period in $(PERIODS); do for seed in $(SEEDS); do for test in $(RUNS); do \
	  echo $$period $$seed $$test; \
	done; done; done \
	  | xargs -P $(PARALLEL) -n 3 sh -c '$(VERILATOR_BIN) $(call run_args,$$2) +seed=$$1 +period_ns=$$0 > $(SWEEP_DIR)/$$2_$$0_$$1.log 2>&1' \
	  || true; \
	end=$$(date +%s.%N); \
	failed=0; \
	printf "%-18s" run; \
	for period in $(PERIODS); do printf " %7s" $$period; done; \
	printf "\n"; \
	for test in $(RUNS); do \
	  printf "%-18s" $$test; \
	  for period in $(PERIODS); do \
	    passed=0; \
	    for seed in $(SEEDS); do \
	      result=$$(grep -v '^- ' $(SWEEP_DIR)/$${test}_$${period}_$$seed.log | tail -1); \
	      [ "$$result" = "BENCH PASS" ] && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	    done; \
	    printf " %7s" $$passed/$(words $(SEEDS)); \
	  done; \
	  printf "\n"; \
	done; \
	for log in $(SWEEP_DIR)/*.log; do \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || echo "$$log: $$(grep -m1 ERROR $$log)"; \
	done; \
	printf "%d runs, %d failed, %.0f s\n" $$(( $(words $(PERIODS)) * $(words $(SEEDS)) * $(words $(RUNS)) )) \
	  $$failed $$(echo "$$end - $$start" | bc); \
	[ $$failed -eq 0 ]

# =============================================================================
# Poppy
# =============================================================================

POPPY_LIST := $(BENCH_DIR)/poppy/files.f

$(POPPY_LIST): $(RTL_FILES) $(TB_FILES) $(MACRO_FILES) $(DESIGN)
	@mkdir -p $(dir $@)
	printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(RTL_FILES) $(TB_FILES) $(KIT_FILES) > $@

poppy: $(POPPY_LIST) $(PLUSARGS)
	@mkdir -p $(BENCH_DIR)/poppy/logs
	@failed=0; \
	for test in $(RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(POPPY_LIST) --top txseq_tb --threads 1 --build-threads $(JOBS) --seed $(SEED) $(call run_args,$$test) +seed=$(SEED) +period_ns=$(PERIOD) \
	    > $(BENCH_DIR)/poppy/logs/$$test.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(tail -1 $(BENCH_DIR)/poppy/logs/$$test.log); \
	  printf "%-18s %-12s exit %d %7.2f s\n" $$test "$$result" $$status $$(echo "$$end - $$start" | bc); \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# The design starts from random register and memory contents in two states.
poppy-random: $(POPPY_LIST) $(PLUSARGS)
	@mkdir -p $(BENCH_DIR)/poppy/logs
	@failed=0; \
	for test in $(RUNS); do \
	  log=$(BENCH_DIR)/poppy/logs/random_$$test.log; \
	  poppy sim -f $(POPPY_LIST) --top txseq_tb --threads 1 --build-threads $(JOBS) --seed $(SEED) \
	    --two-state=random:$(SEED) --two-state-module txseq \
	    $(call run_args,$$test) +seed=$(SEED) +period_ns=$(PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(tail -1 $$log); \
	  printf "random start %-18s %-12s exit %d\n" $$test "$$result" $$status; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# =============================================================================
# Couplant engine count
# =============================================================================

# Each count runs a copy of the top with its own default, so rtl/ stays
# untouched. The limits are those of the workload goals.
ENGINE_TOP := $(SRC_DIR)rtl/txseq.sv
ENGINE_RTL := $(filter-out $(ENGINE_TOP),$(RTL_FILES))
ENGINE_DIR ?= $(BENCH_DIR)/engines

engines:
	@failed=0; \
	for count in 1 2 3; do \
	  dir=$(ENGINE_DIR)/$$count; \
	  mkdir -p $$dir; \
	  sed -E "s/(parameter int COUPLANT_ENGINES = )[0-9]+/\1$$count/" $(ENGINE_TOP) > $$dir/txseq.sv; \
	  grep -q "COUPLANT_ENGINES = $$count" $$dir/txseq.sv || { echo "engines: default not replaced"; exit 1; }; \
	  printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(ENGINE_RTL) $$dir/txseq.sv $(TB_FILES) $(KIT_FILES) > $$dir/files.f; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $$dir/files.f --top txseq_tb --threads 1 --build-threads $(JOBS) --seed $(SEED) \
	    +test=workload +seed=$(SEED) +period_ns=$(PERIOD) > $$dir/workload.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(tail -1 $$dir/workload.log); \
	  law=$$(awk '/^FIGURE law_cycles/ {print $$3}' $$dir/workload.log); \
	  column=$$(awk '/^FIGURE column_cycles/ {print $$3}' $$dir/workload.log); \
	  reported=$$(awk '/^FIGURE couplant_engines/ {print $$3}' $$dir/workload.log); \
	  printf "engines %d at %s ns: law_cycles %s (%.3f us), column_cycles %s, column x engines %s, %s, exit %d, %.2f s\n" \
	    $$count $(PERIOD) "$$law" $$(echo "$${law:-0} * $(PERIOD) / 1000" | bc -l) "$$column" "$$(( $${column:-0} * count ))" \
	    "$$result" $$status $$(echo "$$end - $$start" | bc); \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	  [ "$$reported" = "$$count" ] || { echo "engines $$count: CAP reports $$reported"; failed=1; }; \
	  [ -n "$$law" ] && [ $$law -le 360 ] || { echo "engines $$count: law_cycles over 360"; failed=1; }; \
	  [ -n "$$column" ] && [ $$(( column * count )) -le 4200 ] || { echo "engines $$count: column load over 4200"; failed=1; }; \
	done; \
	exit $$failed

# =============================================================================
# Release 1.7 columns at one and three engines
# =============================================================================

# The release 1.7 column run (+test=columns: columns of 3, 7 and 8 rows, then
# one column) on copies of the top with each count of DBUF_ENGINE_COUNTS as
# its default, in Poppy as the engines target runs the workload. The bench
# times every column boundary against the load that CAP's engine count
# gives, and the target also requires CAP to report the count it built.
DBUF_ENGINE_COUNTS ?= 1 3
DBUF_ENGINE_DIR    ?= $(BENCH_DIR)/column-engines

.PHONY: dbuf-engines

ifeq ($(DBUF),)
dbuf-engines:
	$(MAKE) -f tools/sim.mk dbuf-engines DBUF=1
else
dbuf-engines:
	@failed=0; \
	for count in $(DBUF_ENGINE_COUNTS); do \
	  dir=$(DBUF_ENGINE_DIR)/$$count; \
	  mkdir -p $$dir; \
	  sed -E "s/(parameter int COUPLANT_ENGINES = )[0-9]+/\1$$count/" $(ENGINE_TOP) > $$dir/txseq.sv; \
	  grep -q "COUPLANT_ENGINES = $$count" $$dir/txseq.sv || { echo "dbuf-engines: default not replaced"; exit 1; }; \
	  printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(ENGINE_RTL) $$dir/txseq.sv $(TB_FILES) $(KIT_FILES) > $$dir/files.f; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $$dir/files.f --top txseq_tb --threads 1 --build-threads $(JOBS) --seed $(SEED) \
	    +test=columns +seed=$(SEED) +period_ns=$(PERIOD) > $$dir/columns.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(tail -1 $$dir/columns.log); \
	  printf "engines %d at %s ns: %s, exit %d, %.2f s\n" $$count $(PERIOD) "$$result" $$status \
	    $$(echo "$$end - $$start" | bc); \
	  grep '^column frame' $$dir/columns.log | sed 's/^/  /'; \
	  grep -m5 'ERROR' $$dir/columns.log | sed 's/^/  /'; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	  [ $$(grep -c "^column frame .*, engine count $$count:" $$dir/columns.log) -eq 3 ] \
	    || { echo "engines $$count: CAP does not report $$count engines in each column frame"; failed=1; }; \
	done; \
	exit $$failed
endif

# =============================================================================
# Release 1.7 SRAM access counts
# =============================================================================

# The sign-off bench may not reach into the design, so the SRAM models'
# access counts are judged here, in Poppy, with PROBE_FILE built in, which
# binds a probe into each model. The overlapped-load run (+test=overlap:
# every SRAM port accessed in the window that the scan shift then holds
# without any access) and the column run (+test=columns: bank 1 left alone
# by the one-column frames) must pass with the counts judged. The overlapped-
# load run is then repeated on a copy of the patched RTL with
# MEN_FAULT_PATCH on top, which drops the scan gate of the surface store's
# port B MEN, without the design's own assertions so that the bench alone
# has to find it, and must end in BENCH FAIL with port B accessed during
# the shift. Each run's first errors are printed.
PROBE_FILE      := $(SRC_DIR)tb/txseq_tb_sram_probe.sv
COUNT_DIR       := $(BENCH_DIR)/counts
MEN_FAULT_PATCH := eco/faults/txseq_dbuf_men_gate.patch
MEN_FAULT_DIR   := $(BENCH_DIR)/fault/$(basename $(notdir $(MEN_FAULT_PATCH)))
MEN_FAULT_LOG   := $(MEN_FAULT_DIR)/overlap.log

.PHONY: dbuf-scan

ifeq ($(DBUF),)
dbuf-scan:
	$(MAKE) -f tools/sim.mk dbuf-scan DBUF=1
else
dbuf-scan:
	rm -rf $(COUNT_DIR) $(MEN_FAULT_DIR) && mkdir -p $(COUNT_DIR) $(MEN_FAULT_DIR)/src
	printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(RTL_FILES) $(TB_FILES) $(PROBE_FILE) $(KIT_FILES) > $(COUNT_DIR)/files.f
	cp -r $(SRC_DIR)rtl $(MEN_FAULT_DIR)/src/rtl
	patch -s -p1 -d $(MEN_FAULT_DIR)/src < $(MEN_FAULT_PATCH)
	printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(patsubst $(SRC_DIR)%,$(MEN_FAULT_DIR)/src/%,$(RTL_FILES)) \
	  $(TB_FILES) $(PROBE_FILE) $(KIT_FILES) > $(MEN_FAULT_DIR)/files.f
	@failed=0; \
	for test in overlap columns; do \
	  log=$(COUNT_DIR)/$$test.log; \
	  poppy sim -f $(COUNT_DIR)/files.f --top txseq_tb --threads 1 --build-threads $(JOBS) --seed $(SEED) \
	    +test=$$test +seed=$(SEED) +period_ns=$(PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(tail -1 $$log); \
	  printf "%-8s %-12s exit %d, %d stretches judged on the counts\n" $$test "$$result" $$status \
	    $$(grep -c '^SRAM access counts judged' $$log); \
	  grep -m5 'ERROR' $$log | sed 's/^/  /'; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] && grep -q '^SRAM access counts judged' $$log || failed=1; \
	done; \
	poppy sim -f $(MEN_FAULT_DIR)/files.f --top txseq_tb --threads 1 --build-threads $(JOBS) --seed $(SEED) --no-assert \
	  +test=overlap +seed=$(SEED) +period_ns=$(PERIOD) > $(MEN_FAULT_LOG) 2>&1; \
	result=$$(tail -1 $(MEN_FAULT_LOG)); \
	printf "overlap  %-12s on $(notdir $(MEN_FAULT_PATCH))\n" "$$result"; \
	grep -m5 'ERROR' $(MEN_FAULT_LOG) | sed 's/^/  /'; \
	if [ "$$result" != "BENCH FAIL" ] || ! grep -q 'ERROR.*surface store port B accessed .* scan shift' $(MEN_FAULT_LOG); then \
	  echo "dbuf-scan: the missing scan gate was not caught"; failed=1; \
	fi; \
	[ $$failed -eq 0 ] && echo "dbuf-scan: counts judged, and the missing scan gate is caught by the shift"; \
	exit $$failed
endif

# =============================================================================
# Release 1.3 fault run
# =============================================================================

# The release 1.3 bench runs in Verilator on a copy of the patched RTL with
# FAULT_PATCH on top, which puts the law buffer's read-side shot counter on
# the port. FAULT_RUNS are the new stalled-shot and reset checks on their
# own, and the target passes only when each of them ends in BENCH FAIL with
# a shot index error. The design's own assertions are left out of the build,
# so that the bench alone has to find the fault. Every run's first error is
# printed.
FAULT_PATCH := eco/faults/txseq_shot_naive.patch
FAULT_RUNS  ?= shot_stalls reset_in_shot
FAULT_DIR   := $(BENCH_DIR)/fault/$(basename $(notdir $(FAULT_PATCH)))
FAULT_RTL   := $(patsubst $(SRC_DIR)%,$(FAULT_DIR)/src/%,$(RTL_FILES))
FAULT_BIN   := $(FAULT_DIR)/verilator/Vtxseq_tb

ifeq ($(SHOT),)
shot-fault:
	$(MAKE) -f tools/sim.mk shot-fault SHOT=1
else
$(FAULT_BIN): $(RTL_FILES) $(TB_FILES) $(DESIGN) $(FAULT_PATCH)
	rm -rf $(FAULT_DIR)/src && mkdir -p $(FAULT_DIR)/src
	cp -r $(SRC_DIR)rtl $(FAULT_DIR)/src/rtl
	patch -s -p1 -d $(FAULT_DIR)/src < $(FAULT_PATCH)
	verilator $(VERILATOR_FLAGS) --no-assert -Mdir $(FAULT_DIR)/verilator $(FAULT_RTL) $(TB_FILES) $(KIT_FILES) \
	  > $(FAULT_DIR)/verilator.build.log 2>&1 || (tail -40 $(FAULT_DIR)/verilator.build.log; exit 1)

shot-fault: $(FAULT_BIN)
	@mkdir -p $(FAULT_DIR)/logs
	@for test in $(RUNS) $(FAULT_RUNS); do \
	  $(FAULT_BIN) +test=$$test +seed=$(SEED) +period_ns=$(PERIOD) > $(FAULT_DIR)/logs/$$test.log 2>&1; \
	  result=$$(grep -v '^- ' $(FAULT_DIR)/logs/$$test.log | tail -1); \
	  printf "%-18s %-12s %s\n" $$test "$$result" "$$(grep -m1 ERROR $(FAULT_DIR)/logs/$$test.log)"; \
	done
	@caught=1; \
	for test in $(FAULT_RUNS); do \
	  log=$(FAULT_DIR)/logs/$$test.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH FAIL" ] || ! grep -q 'ERROR.*shot index' $$log; then \
	    echo "shot-fault: $$test did not fail on the shot index"; caught=0; \
	  fi; \
	done; \
	[ $$caught -eq 1 ] && echo "shot-fault: the fault is caught by $(FAULT_RUNS)"; \
	[ $$caught -eq 1 ]
endif

# =============================================================================
# Release 1.4 fault run
# =============================================================================

# The release 1.4 bench runs in Verilator on a copy of the patched RTL with
# LP_FAULT_PATCH on top, in which the next column's load wakes one cycle late
# during the last compare of a column. The laws and LOAD_CYCLES stay right,
# so only the frame schedule shows it. The target passes only when each of
# LP_FAULT_RUNS ends in BENCH FAIL with a schedule error. The design's own
# assertions are left out of the build, and every run's first error is
# printed.
LP_FAULT_PATCH := eco/faults/txseq_lp_late_wake.patch
LP_FAULT_RUNS  ?= focal reset_traffic
LP_FAULT_DIR   := $(BENCH_DIR)/fault/$(basename $(notdir $(LP_FAULT_PATCH)))
LP_FAULT_RTL   := $(patsubst $(SRC_DIR)%,$(LP_FAULT_DIR)/src/%,$(RTL_FILES))
LP_FAULT_BIN   := $(LP_FAULT_DIR)/verilator/Vtxseq_tb

.PHONY: lp-fault

ifeq ($(LP),)
lp-fault:
	$(MAKE) -f tools/sim.mk lp-fault LP=1
else
$(LP_FAULT_BIN): $(RTL_FILES) $(TB_FILES) $(DESIGN) $(LP_FAULT_PATCH)
	rm -rf $(LP_FAULT_DIR)/src && mkdir -p $(LP_FAULT_DIR)/src
	cp -r $(SRC_DIR)rtl $(LP_FAULT_DIR)/src/rtl
	patch -s -p1 -d $(LP_FAULT_DIR)/src < $(LP_FAULT_PATCH)
	verilator $(VERILATOR_FLAGS) --no-assert -Mdir $(LP_FAULT_DIR)/verilator $(LP_FAULT_RTL) $(TB_FILES) $(KIT_FILES) \
	  > $(LP_FAULT_DIR)/verilator.build.log 2>&1 || (tail -40 $(LP_FAULT_DIR)/verilator.build.log; exit 1)

lp-fault: $(LP_FAULT_BIN)
	@mkdir -p $(LP_FAULT_DIR)/logs
	@for test in $(RUNS); do \
	  $(LP_FAULT_BIN) +test=$$test +seed=$(SEED) +period_ns=$(PERIOD) > $(LP_FAULT_DIR)/logs/$$test.log 2>&1; \
	  result=$$(grep -v '^- ' $(LP_FAULT_DIR)/logs/$$test.log | tail -1); \
	  printf "%-18s %-12s %s\n" $$test "$$result" "$$(grep -m1 ERROR $(LP_FAULT_DIR)/logs/$$test.log)"; \
	done
	@caught=1; \
	for test in $(LP_FAULT_RUNS); do \
	  log=$(LP_FAULT_DIR)/logs/$$test.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH FAIL" ] || ! grep -q 'ERROR.*release 1.3 takes' $$log; then \
	    echo "lp-fault: $$test did not fail on the frame schedule"; caught=0; \
	  fi; \
	done; \
	[ $$caught -eq 1 ] && echo "lp-fault: the fault is caught by $(LP_FAULT_RUNS)"; \
	[ $$caught -eq 1 ]
endif

# =============================================================================
# Release 1.4 stale slowness run
# =============================================================================

# The release 1.4 bench runs in Verilator on a copy of the patched RTL with
# SLOW_FAULT_PATCH on top, in which each engine's slowness line shifts only
# for the first frame after a core reset, so that a later SLOWNESS write
# never reaches the time scaling. Only a frame with a new SLOWNESS shows it.
# The target passes only when each of SLOW_FAULT_RUNS ends in BENCH FAIL
# with a law word error. The design's own assertions are left out of the
# build, and every run's first error is printed.
SLOW_FAULT_PATCH := eco/faults/txseq_lp_stale_slowness.patch
SLOW_FAULT_RUNS  ?= modes
SLOW_FAULT_DIR   := $(BENCH_DIR)/fault/$(basename $(notdir $(SLOW_FAULT_PATCH)))
SLOW_FAULT_RTL   := $(patsubst $(SRC_DIR)%,$(SLOW_FAULT_DIR)/src/%,$(RTL_FILES))
SLOW_FAULT_BIN   := $(SLOW_FAULT_DIR)/verilator/Vtxseq_tb

.PHONY: lp-slow-fault

ifeq ($(LP),)
lp-slow-fault:
	$(MAKE) -f tools/sim.mk lp-slow-fault LP=1
else
$(SLOW_FAULT_BIN): $(RTL_FILES) $(TB_FILES) $(DESIGN) $(SLOW_FAULT_PATCH)
	rm -rf $(SLOW_FAULT_DIR)/src && mkdir -p $(SLOW_FAULT_DIR)/src
	cp -r $(SRC_DIR)rtl $(SLOW_FAULT_DIR)/src/rtl
	patch -s -p1 -d $(SLOW_FAULT_DIR)/src < $(SLOW_FAULT_PATCH)
	verilator $(VERILATOR_FLAGS) --no-assert -Mdir $(SLOW_FAULT_DIR)/verilator $(SLOW_FAULT_RTL) $(TB_FILES) $(KIT_FILES) \
	  > $(SLOW_FAULT_DIR)/verilator.build.log 2>&1 || (tail -40 $(SLOW_FAULT_DIR)/verilator.build.log; exit 1)

lp-slow-fault: $(SLOW_FAULT_BIN)
	@mkdir -p $(SLOW_FAULT_DIR)/logs
	@for test in $(RUNS); do \
	  $(SLOW_FAULT_BIN) +test=$$test +seed=$(SEED) +period_ns=$(PERIOD) > $(SLOW_FAULT_DIR)/logs/$$test.log 2>&1; \
	  result=$$(grep -v '^- ' $(SLOW_FAULT_DIR)/logs/$$test.log | tail -1); \
	  printf "%-18s %-12s %s\n" $$test "$$result" "$$(grep -m1 ERROR $(SLOW_FAULT_DIR)/logs/$$test.log)"; \
	done
	@caught=1; \
	for test in $(SLOW_FAULT_RUNS); do \
	  log=$(SLOW_FAULT_DIR)/logs/$$test.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH FAIL" ] || ! grep -q 'ERROR.*law word' $$log; then \
	    echo "lp-slow-fault: $$test did not fail on a law word"; caught=0; \
	  fi; \
	done; \
	[ $$caught -eq 1 ] && echo "lp-slow-fault: the fault is caught by $(SLOW_FAULT_RUNS)"; \
	[ $$caught -eq 1 ]
endif

# =============================================================================
# Release 1.4 early gate closes
# =============================================================================

# Each patch of CLOSE_FAULTS shuts one gate that takes a release 1.3 load
# condition while its registers still have a load to take. The bench is
# built with the design's assertions, and the target passes only when
# CLOSE_RUN stops on the hold check paired with each patch. The first
# failed assertion of every run is printed.
CLOSE_FAULTS := txseq_lp_early_close_word:word_held txseq_lp_early_close_beat:beat_held \
                txseq_lp_early_close_leg:leg_held
CLOSE_RUN    ?= workload
CLOSE_DIR    := $(BENCH_DIR)/fault
CLOSE_BINS   := $(foreach pair,$(CLOSE_FAULTS),$(CLOSE_DIR)/$(word 1,$(subst :, ,$(pair)))/verilator/Vtxseq_tb)

.PHONY: lp-close-fault

ifeq ($(LP),)
lp-close-fault:
	$(MAKE) -f tools/sim.mk lp-close-fault LP=1
else
$(CLOSE_DIR)/%/verilator/Vtxseq_tb: $(RTL_FILES) $(TB_FILES) $(DESIGN) eco/faults/%.patch
	rm -rf $(CLOSE_DIR)/$*/src && mkdir -p $(CLOSE_DIR)/$*/src
	cp -r $(SRC_DIR)rtl $(CLOSE_DIR)/$*/src/rtl
	patch -s -p1 -d $(CLOSE_DIR)/$*/src < eco/faults/$*.patch
	verilator $(VERILATOR_FLAGS) -Mdir $(CLOSE_DIR)/$*/verilator \
	  $(patsubst $(SRC_DIR)%,$(CLOSE_DIR)/$*/src/%,$(RTL_FILES)) $(TB_FILES) $(KIT_FILES) \
	  > $(CLOSE_DIR)/$*/verilator.build.log 2>&1 || (tail -40 $(CLOSE_DIR)/$*/verilator.build.log; exit 1)

lp-close-fault: $(CLOSE_BINS)
	@caught=1; \
	for pair in $(CLOSE_FAULTS); do \
	  fault=$${pair%%:*}; check=$${pair#*:}; \
	  mkdir -p $(CLOSE_DIR)/$$fault/logs; \
	  log=$(CLOSE_DIR)/$$fault/logs/$(CLOSE_RUN).log; \
	  $(CLOSE_DIR)/$$fault/verilator/Vtxseq_tb +test=$(CLOSE_RUN) +seed=$(SEED) +period_ns=$(PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  printf "%-28s exit %d  %s\n" $$fault $$status "$$(grep -m1 'Assertion failed' $$log)"; \
	  if [ $$status -eq 0 ] || ! grep -q "Assertion failed in .*\.$$check:" $$log; then \
	    echo "lp-close-fault: $$fault did not stop on $$check"; caught=0; \
	  fi; \
	done; \
	[ $$caught -eq 1 ] && echo "lp-close-fault: every early close is caught by its hold check"; \
	[ $$caught -eq 1 ]
endif

# =============================================================================
# Lock-step against release 1.3
# =============================================================================

# Every run drives the low-power copy (LP=1) through checks/txseq_lockstep.sv,
# which feeds release 1.3's RTL the same inputs and stops at the first
# difference at an output port or SRAM macro input. Both trees are copied
# with prefixed module names so that they can share one build. A run passes
# only with BENCH PASS, exit 0 and the wrapper's closing count.
# lockstep-fault puts FAULT on a copy of release 1.3's tree, which the
# low-power tree equalled before its RTL patch, and passes only when each of
# LOCKSTEP_FAULT_RUNS stops at a lock-step difference.
LOCKSTEP_DIR        := build/lp-lockstep
LOCKSTEP_BASE       := build/shot/src/rtl
LOCKSTEP_BASE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design_lpbase.json'))['files']))")
LOCKSTEP_FAULT      := eco/faults/txseq_lp_sram_hold.patch
LOCKSTEP_FAULT_RUNS ?= workload focal

# Arguments: folder, low-power RTL files
define lockstep_build
	rm -rf $(1) && mkdir -p $(1)
	python3 checks/prefix_modules.py --prefix lp_ --out $(1)/lp --list $(1)/lp.f $(2)
	python3 checks/prefix_modules.py --prefix ref_ --out $(1)/ref --list $(1)/ref.f $(LOCKSTEP_BASE_FILES)
	verilator $(VERILATOR_FLAGS) -Mdir $(1)/verilator -f $(1)/lp.f -f $(1)/ref.f checks/txseq_lockstep.sv \
	  $(TB_FILES) $(KIT_FILES) > $(1)/verilator.build.log 2>&1 || (tail -40 $(1)/verilator.build.log; exit 1)
endef

# Arguments: folder; leaves one log per run and the list of failed runs
define lockstep_runs
	@mkdir -p $(1)/logs
	@rm -f $(1)/failed; touch $(1)/failed; \
	for test in $(RUNS); do \
	  log=$(1)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(1)/verilator/Vtxseq_tb +test=$$test +seed=$(SEED) +period_ns=$(PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && grep -q '^lockstep: .* no difference' $$log \
	     && ! grep -q 'LOCKSTEP ERROR' $$log; then result="PASS"; else result="FAIL"; echo $$test >> $(1)/failed; fi; \
	  printf "%-18s %-5s exit %d %7.2f s  %s\n" $$test $$result $$status $$(echo "$$end - $$start" | bc) \
	    "$$(grep -m1 -h 'LOCKSTEP ERROR\|^lockstep: ' $$log)"; \
	done
endef

.PHONY: lockstep lockstep-fault
ifeq ($(LP),)
lockstep lockstep-fault:
	$(MAKE) -f tools/sim.mk $@ LP=1
else
$(LOCKSTEP_DIR)/lp/verilator/Vtxseq_tb: $(RTL_FILES) $(LOCKSTEP_BASE_FILES) $(TB_FILES) checks/txseq_lockstep.sv checks/prefix_modules.py
	$(call lockstep_build,$(LOCKSTEP_DIR)/lp,$(RTL_FILES))

lockstep: $(LOCKSTEP_DIR)/lp/verilator/Vtxseq_tb
	$(call lockstep_runs,$(LOCKSTEP_DIR)/lp)
	@if [ -s $(LOCKSTEP_DIR)/lp/failed ]; then echo "lockstep: FAIL in $$(tr '\n' ' ' < $(LOCKSTEP_DIR)/lp/failed)"; exit 1; fi
	@echo "lockstep: PASS, $(words $(RUNS)) runs"

LOCKSTEP_FAULT_FILES = $(patsubst $(LOCKSTEP_BASE)/%,$(LOCKSTEP_DIR)/fault/src/rtl/%,$(LOCKSTEP_BASE_FILES))

$(LOCKSTEP_DIR)/fault/run/verilator/Vtxseq_tb: $(LOCKSTEP_BASE_FILES) $(TB_FILES) $(LOCKSTEP_FAULT) checks/txseq_lockstep.sv checks/prefix_modules.py
	rm -rf $(LOCKSTEP_DIR)/fault/src && mkdir -p $(LOCKSTEP_DIR)/fault/src
	cp -r $(LOCKSTEP_BASE) $(LOCKSTEP_DIR)/fault/src/rtl
	patch -s -p1 -d $(LOCKSTEP_DIR)/fault/src < $(LOCKSTEP_FAULT)
	$(call lockstep_build,$(LOCKSTEP_DIR)/fault/run,$(LOCKSTEP_FAULT_FILES))

lockstep-fault: $(LOCKSTEP_DIR)/fault/run/verilator/Vtxseq_tb
	$(call lockstep_runs,$(LOCKSTEP_DIR)/fault/run)
	@caught=1; \
	for test in $(LOCKSTEP_FAULT_RUNS); do \
	  grep -q 'LOCKSTEP ERROR' $(LOCKSTEP_DIR)/fault/run/logs/$$test.log || { echo "lockstep-fault: $$test did not stop"; caught=0; }; \
	done; \
	[ $$caught -eq 1 ] && echo "lockstep-fault: the fault is caught by $(LOCKSTEP_FAULT_RUNS)"; \
	[ $$caught -eq 1 ]
endif

clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/poppy $(BENCH_DIR)/engines $(BENCH_DIR)/logs $(SWEEP_DIR) $(BENCH_DIR)/fault
