# -----------------------------------------------------------------------------
# sram_models.mk  SRAM fault models checked in Verilator and Poppy
# -----------------------------------------------------------------------------
#
#   make -f tools/sram_models.mk models        project and kit models in lock-step
#   make -f tools/sram_models.mk models-fault  the lock-step run fails on each fault kind
#   make -f tools/sram_models.mk models-march  March results against model/txseq_mbist.py

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON    ?= python3
JOBS      ?= 4
SEED      ?= 1
MODEL_DIR ?= build/sram_models

SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE           := $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELLS      := $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
PROJECT_MODELS := tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
POPPY_FLAGS     := --threads 1 --build-threads $(JOBS) --seed $(SEED)

.PHONY: models models-fault models-march

# =============================================================================
# Builds
# =============================================================================

# The kit's cell wrappers under the prefix kit_, beside the project models
# of the same names
KIT_LIST := $(MODEL_DIR)/kit/files.f

$(KIT_LIST): $(KIT_CELLS) checks/prefix_modules.py
	$(PYTHON) checks/prefix_modules.py --prefix kit_ --out $(MODEL_DIR)/kit --list $@ $(KIT_CELLS)

LOCKSTEP_FILES := checks/sram_models_tb.sv $(PROJECT_MODELS) $(CORE)
LOCKSTEP_BIN   := $(MODEL_DIR)/lockstep/Vsram_models_tb
LOCKSTEP_POPPY := $(MODEL_DIR)/lockstep/poppy.f

$(LOCKSTEP_BIN): $(LOCKSTEP_FILES) $(KIT_LIST)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module sram_models_tb -Mdir $(dir $@) $(LOCKSTEP_FILES) $$(cat $(KIT_LIST)) \
	  > $(MODEL_DIR)/lockstep.build.log 2>&1 || (tail -40 $(MODEL_DIR)/lockstep.build.log; exit 1)

$(LOCKSTEP_POPPY): $(LOCKSTEP_FILES) $(KIT_LIST)
	@mkdir -p $(dir $@)
	printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(LOCKSTEP_FILES) $$(cat $(KIT_LIST)) > $@

MARCH_FILES := checks/sram_march_tb.sv $(PROJECT_MODELS) $(CORE)
MARCH_BIN   := $(MODEL_DIR)/march/Vsram_march_tb
MARCH_POPPY := $(MODEL_DIR)/march/poppy.f

$(MARCH_BIN): $(MARCH_FILES)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module sram_march_tb -Mdir $(dir $@) $(MARCH_FILES) \
	  > $(MODEL_DIR)/march.build.log 2>&1 || (tail -40 $(MODEL_DIR)/march.build.log; exit 1)

$(MARCH_POPPY): $(MARCH_FILES)
	@mkdir -p $(dir $@)
	printf "%s\n" --timescale 1ns/1ps $(MARCH_FILES) > $@

# =============================================================================
# Lock-step runs
# =============================================================================

# The project models sit under strip[0] and u_surface. The second run names
# only other macros, which must leave both models as the kit's.
CLEAN_RUNS := none strip1=sa0:3:5,strip3=mw:0:0,law=sa1:3:5

# One fault of each kind in each macro type, in the first eight words
FAULT_RUNS := strip0=sa0:3:5 strip0=sa1:2:63 strip0=tfr:5:17 strip0=tff:1:0 strip0=af:4:6 \
              strip0=cw:6:40 strip0=cb:0:9 strip0=mw:7:33 strip0=mw:7:32 \
              surface=sa0:3:31 surface=sa1:0:0 surface=tfr:2:16 surface=tff:7:8 surface=af:6:1 \
              surface=cw:3:2 surface=cb:5:30 surface=mw:1:4

plusargs = $$(tr ',' '\n' <<< "$(1)" | grep -v '^none$$' | sed 's/^/+sram_fault_/')

models: $(LOCKSTEP_BIN) $(LOCKSTEP_POPPY)
	@mkdir -p $(MODEL_DIR)/logs
	@failed=0; \
	for run in $(CLEAN_RUNS); do \
	  log=$(MODEL_DIR)/logs/verilator_$$run.log; \
	  $(LOCKSTEP_BIN) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf "verilator %-42s %s\n" "$$run" "$$result"; \
	  [ "$$result" = "SRAM MODELS PASS" ] || failed=1; \
	  log=$(MODEL_DIR)/logs/poppy_$$run.log; \
	  poppy sim -f $(LOCKSTEP_POPPY) --top sram_models_tb $(POPPY_FLAGS) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(tail -1 $$log); \
	  printf "poppy     %-42s %s, exit %d\n" "$$run" "$$result" $$status; \
	  [ "$$result" = "SRAM MODELS PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Passes only when every planted fault makes the lock-step run fail in both
# simulators.
models-fault: $(LOCKSTEP_BIN) $(LOCKSTEP_POPPY)
	@mkdir -p $(MODEL_DIR)/logs
	@missed=0; \
	for run in $(FAULT_RUNS); do \
	  log=$(MODEL_DIR)/logs/fault_verilator_$$run.log; \
	  $(LOCKSTEP_BIN) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf "verilator %-18s %-18s %s\n" "$$run" "$$result" "$$(grep -m1 'DOUT' $$log)"; \
	  [ "$$result" = "SRAM MODELS FAIL" ] || missed=1; \
	  log=$(MODEL_DIR)/logs/fault_poppy_$$run.log; \
	  poppy sim -f $(LOCKSTEP_POPPY) --top sram_models_tb $(POPPY_FLAGS) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  result=$$(tail -1 $$log); \
	  printf "poppy     %-18s %-18s %s\n" "$$run" "$$result" "$$(grep -m1 'DOUT' $$log)"; \
	  [ "$$result" = "SRAM MODELS FAIL" ] || missed=1; \
	done; \
	[ $$missed -eq 0 ] && echo "models-fault: every planted fault differs from the kit's model"; \
	exit $$missed

# =============================================================================
# March runs against the reference model
# =============================================================================

# Each set plants at most one fault in each of the six macros. Together they
# hold every kind on every macro type, the mask fault on even and odd strip
# bits, and faults that the law buffer never reads (bits 31..17).
MARCH_SETS := none \
  strip0=sa0:3:5,strip1=sa1:200:63,strip2=tfr:17:30,strip3=tff:128:1,surface=af:11:10,law=cw:40:16 \
  strip0=af:255:0,strip1=cw:254:7,strip2=cb:9:62,strip3=mw:77:33,surface=cb:6:30,law=tff:200:16 \
  strip0=mw:200:10,strip1=af:10:11,strip2=cw:100:7,strip3=sa0:0:0,surface=sa1:255:31,law=af:64:0 \
  strip0=tff:0:63,strip1=cb:5:0,strip2=mw:1:0,strip3=mw:2:63,surface=tfr:128:16,law=sa1:6:20 \
  strip0=cb:255:31,strip1=sa1:128:32,strip2=tff:255:63,strip3=tfr:0:1,surface=sa0:0:0,law=sa0:5:16 \
  strip0=cw:0:0,strip1=tfr:64:60,strip2=af:0:255,strip3=cb:3:15,surface=tff:0:31,law=tfr:64:3 \
  strip0=sa1:6:0,surface=cw:254:31,law=cb:7:15 \
  surface=af:0:255,law=cb:7:16 \
  law=sa1:6:0

# The fault sets of the bench's runs (+fault_set=N) follow.
BENCH_SETS := $(shell $(PYTHON) -c "import json; runs = json.load(open('eco/design_bist.json'))['bench']['plusargs']; \
  print(' '.join(','.join(w.removeprefix('+sram_fault_') for w in r.split() if w.startswith('+sram_fault_')) \
  for r in runs if '+fault_set=' in r))")

models-march: $(MARCH_BIN) $(MARCH_POPPY)
	@mkdir -p $(MODEL_DIR)/logs
	@failed=0; \
	number=0; \
	for set in $(MARCH_SETS) $(BENCH_SETS); do \
	  base=$(MODEL_DIR)/logs/march_$$number; \
	  $(PYTHON) model/txseq_mbist.py --predict $(call plusargs,$$set) > $$base.model || failed=1; \
	  $(MARCH_BIN) $(call plusargs,$$set) > $$base.verilator.log 2>&1; \
	  poppy sim -f $(MARCH_POPPY) --top sram_march_tb $(POPPY_FLAGS) $(call plusargs,$$set) > $$base.poppy.log 2>&1 || failed=1; \
	  for simulator in verilator poppy; do \
	    grep -E '^(CYCLES|RESULT) ' $$base.$$simulator.log > $$base.$$simulator || true; \
	    if cmp -s $$base.model $$base.$$simulator; then agree=agree; else agree=DIFFER; failed=1; fi; \
	    printf "set %d %-9s %-6s %s\n" $$number $$simulator $$agree "$$(awk '/^RESULT/ {printf "%s ", $$4}' $$base.$$simulator)"; \
	  done; \
	  [ "$$set" = none ] || printf "      faults %s\n" "$$set"; \
	  number=$$((number + 1)); \
	done; \
	[ $$failed -eq 0 ] && echo "models-march: both simulators agree with the reference model on every set"; \
	exit $$failed
