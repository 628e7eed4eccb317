# -----------------------------------------------------------------------------
# sram_models.mk  SRAM fault models checked in Verilator and Poppy
# -----------------------------------------------------------------------------
#
#   make -f tools/sram_models.mk models        project and kit models in lock-step
#   make -f tools/sram_models.mk models-fault  the lock-step run fails on each fault kind
#   make -f tools/sram_models.mk models-march  March results against the reference model
#
# models-march runs release 1.6's six macros against model/txseq_mbist.py and
# release 1.7's ten (BANKED) against the expected results below, and also
# against the release 1.7 reference model in build/dbuf/src once that copy's
# model knows bank 1's strips.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON    ?= python3
JOBS      ?= 4
SEED      ?= 1
MODEL_DIR ?= build/sram_models

SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE           := $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELLS      := $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
PROJECT_MODELS := tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
                  tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
DBUF_MODEL     := build/dbuf/src/model/txseq_mbist.py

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

BANKED_BIN   := $(MODEL_DIR)/banked/Vsram_march_tb
BANKED_POPPY := $(MODEL_DIR)/banked/poppy.f

$(BANKED_BIN): $(MARCH_FILES)
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -DBANKED --top-module sram_march_tb -Mdir $(dir $@) $(MARCH_FILES) \
	  > $(MODEL_DIR)/banked.build.log 2>&1 || (tail -40 $(MODEL_DIR)/banked.build.log; exit 1)

$(BANKED_POPPY): $(MARCH_FILES)
	@mkdir -p $(dir $@)
	printf "%s\n" -DBANKED --timescale 1ns/1ps $(MARCH_FILES) > $@

# =============================================================================
# Lock-step runs
# =============================================================================

# The project models sit under strip[0], bank[1].strip[2], u_law and
# u_surface. The second run names only other macros, bank 0's strip2 among
# them, which must leave every model as the kit's.
CLEAN_RUNS := none strip1=sa0:3:5,strip2=tff:1:1,strip4=mw:0:0,strip5=nb:3:5,strip7=sa1:3:5

# One fault of each kind in each macro type, in the first eight words, and
# on the two-port macro each kind that takes a port on each port
FAULT_RUNS := strip0=sa0:3:5 strip0=sa1:2:63 strip0=tfr:5:17 strip0=tff:1:0 strip0=af:4:6 \
              strip0=cw:6:40 strip0=cb:0:9 strip0=mw:7:33 strip0=mw:7:32 strip0=nb:2:10 \
              strip6=sa1:2:63 strip6=cw:6:40 strip6=nb:5:62 \
              law=sa0:3:31 law=sa1:0:0 law=tfr:2:16 law=tff:7:8 law=af:6:1 \
              law=cw:3:2 law=cb:5:30 law=mw:1:4 law=nb:4:30 \
              surface=sa0:3:31 surface=sa1:0:0 surface=tfr:2:16 surface=tff:7:8 surface=af:6:1 \
              surface=cw:3:2 surface=cb:5:30 surface=mw:1:4 surface=nb:4:30 \
              surface=sa0:3:31:a surface=sa0:3:7:b surface=sa1:0:0:a surface=sa1:1:1:b \
              surface=tfr:2:16:a surface=tfr:2:16:b surface=tff:7:8:a surface=tff:7:8:b \
              surface=af:6:1:a surface=af:6:1:b surface=mw:1:4:a surface=mw:1:4:b

# Plusargs that name no fault of their macro, each of which must stop the run
REFUSED_RUNS := surface=cw:3:2:a surface=cb:5:30:b surface=nb:4:30:a surface=sa0:3:31:c \
                surface=sa0:3:31:a:b strip0=nb:0:63 law=nb:0:31

plusargs = $$(tr ',' '\n' <<< "$(1)" | grep -v '^none$$' | sed 's/^/+sram_fault_/')

models: $(LOCKSTEP_BIN) $(LOCKSTEP_POPPY)
	@mkdir -p $(MODEL_DIR)/logs
	@failed=0; \
	for run in $(CLEAN_RUNS); do \
	  log=$(MODEL_DIR)/logs/verilator_$$run.log; \
	  $(LOCKSTEP_BIN) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf "verilator %-72s %s\n" "$$run" "$$result"; \
	  [ "$$result" = "SRAM MODELS PASS" ] || failed=1; \
	  log=$(MODEL_DIR)/logs/poppy_$$run.log; \
	  poppy sim -f $(LOCKSTEP_POPPY) --top sram_models_tb $(POPPY_FLAGS) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(tail -1 $$log); \
	  printf "poppy     %-72s %s, exit %d\n" "$$run" "$$result" $$status; \
	  [ "$$result" = "SRAM MODELS PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Passes only when every planted fault makes the lock-step run fail in both
# simulators.
models-fault: $(LOCKSTEP_BIN) $(LOCKSTEP_POPPY)
	@mkdir -p $(MODEL_DIR)/logs
	@missed=0; \
	for run in $(FAULT_RUNS); do \
	  case $$run in \
	    surface=sa?:*:a) ports="1 0" ;; \
	    surface=sa?:*:b) ports="0 1" ;; \
	    surface=sa?:*)   ports="1 1" ;; \
	    *)               ports= ;; \
	  esac; \
	  for simulator in verilator poppy; do \
	    log=$(MODEL_DIR)/logs/fault_$${simulator}_$$run.log; \
	    if [ $$simulator = verilator ]; then \
	      $(LOCKSTEP_BIN) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	    else \
	      poppy sim -f $(LOCKSTEP_POPPY) --top sram_models_tb $(POPPY_FLAGS) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	    fi; \
	    result=$$(grep -v '^- ' $$log | tail -1); \
	    printf "%-9s %-22s %-18s %s\n" $$simulator "$$run" "$$result" "$$(grep -m1 'DOUT' $$log)"; \
	    [ "$$result" = "SRAM MODELS FAIL" ] || missed=1; \
	    seen=$$(sed -n 's/.* surface_a \([0-9]*\) surface_b \([0-9]*\)$$/\1 \2/p' $$log | awk '{print ($$1 > 0), ($$2 > 0)}'); \
	    if [ -n "$$ports" ] && [ "$$seen" != "$$ports" ]; then \
	      echo "          ports with differences (A B): $$seen, expected $$ports"; \
	      missed=1; \
	    fi; \
	  done; \
	done; \
	for run in $(REFUSED_RUNS); do \
	  log=$(MODEL_DIR)/logs/refused_verilator_$$run.log; \
	  $(LOCKSTEP_BIN) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  status=$$?; \
	  message=$$(grep -m1 -o "+sram_fault_$$run.*" $$log); \
	  printf "%-9s %-22s exit %d  %s\n" verilator "$$run" $$status "$$message"; \
	  [ $$status -ne 0 ] && [ -n "$$message" ] || missed=1; \
	  log=$(MODEL_DIR)/logs/refused_poppy_$$run.log; \
	  poppy sim -f $(LOCKSTEP_POPPY) --top sram_models_tb $(POPPY_FLAGS) +seed=$(SEED) $(call plusargs,$$run) > $$log 2>&1; \
	  status=$$?; \
	  message=$$(grep -m1 -o "+sram_fault_$$run.*" $$log); \
	  printf "%-9s %-22s exit %d  %s\n" poppy "$$run" $$status "$$message"; \
	  [ $$status -ne 0 ] && [ -n "$$message" ] || missed=1; \
	done; \
	[ $$missed -eq 0 ] && echo "models-fault: every planted fault differs from the kit's model, and every invalid one is refused"; \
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

# Release 1.7's ten macros. Each fault carries after @ the BIST_RESULT word
# that the self-test must report for its macro, and a macro without a fault
# must pass. The strips and the law buffer run release 1.6's March, so their
# words are release 1.6's reference results, but for nb. The surface store's
# ports alternate from step to step, and its reads are on port B in elements
# 3, 4, 9 and 10 alone. An array fault therefore keeps its release 1.6 word,
# with bit 28 set in those elements. The words of nb and of the
# port-confined faults are derived from the March table. Each port reads
# every cell as 0 and 1 and writes both values in elements 1 to 4. The
# faults that the alternation by element missed (sa0:b and tff:b where
# a + b is odd, tfr:a at an even address and odd bit) are found in elements
# 3 and 4 on port B.
DBUF_MARCH_SETS := none \
  strip0=nb:10:4@8704000a,strip1=nb:11:4@8804000b,strip2=nb:0:62@873e0000,strip3=nb:255:0@880000ff,surface=nb:4:30@871e0004,law=nb:6:16@82100006,strip4=nb:1:62@883e0001,strip5=nb:128:33@88210080,strip6=nb:77:9@8709004d,strip7=nb:200:31@881f00c8 \
  strip4=sa0:3:5@82050003,strip5=sa1:200:63@813f00c8,strip6=tfr:17:30@821e0011,strip7=tff:128:1@83010080,surface=sa0:3:31:a@821f0003,law=nb:7:15@870f0007 \
  strip0=nb:10:4@8704000a,strip4=af:255:0@810000ff,strip5=cw:254:7@810700ff,strip6=cb:9:62@823f0009,strip7=mw:77:33@8c21004d,surface=sa0:2:7:b@94070002,law=tff:200:16@831000c8 \
  strip4=mw:200:10@8c0a00c8,strip5=af:10:11@8100000b,strip6=cw:100:7@81070065,strip7=sa0:0:0@82000000,surface=sa0:2:6:b@94060002,law=af:64:0@81000040 \
  strip0=cb:255:31@822000ff,strip4=cb:255:31@822000ff,surface=nb:5:30@881e0005 \
  surface=sa1:5:3:b@93030005 surface=sa1:5:3:a@81030005 \
  surface=tfr:9:12:b@820c0009 surface=tfr:9:12:a@940c0009 surface=tfr:8:13:a@940d0008 surface=tfr:8:12:a@940c0008 \
  surface=tff:3:3:b@93030003 surface=tff:3:2:b@93020003 surface=tff:3:2:a@85020003 \
  surface=af:6:1:a@94000001 surface=af:6:1:b@81000006 surface=af:1:6:a@81000006 surface=af:1:6:b@82000006 \
  surface=cb:6:30@821f0006 surface=sa1:255:31@811f00ff surface=tff:0:31@931f0000 surface=cw:254:31@811f00ff \
  surface=af:11:10@8100000b

DBUF_KEYS := strip0 strip1 strip2 strip3 surface law strip4 strip5 strip6 strip7

dbuf_plusargs = $$(tr ',' '\n' <<< "$(1)" | grep -v '^none$$' | sed 's/@.*//; s/^/+sram_fault_/')

# The fault sets of release 1.7's bench runs, compared with its reference
# model only
DBUF_BENCH_SETS := $(shell $(PYTHON) -c "import json; runs = json.load(open('eco/design_dbuf.json'))['bench']['plusargs']; \
  print(' '.join(','.join(w.removeprefix('+sram_fault_') for w in r.split() if w.startswith('+sram_fault_')) \
  for r in runs if '+fault_set=' in r))")

models-march: $(MARCH_BIN) $(MARCH_POPPY) $(BANKED_BIN) $(BANKED_POPPY)
	@mkdir -p $(MODEL_DIR)/logs
	@$(MAKE) --no-print-directory -f Makefile dbuf-src > $(MODEL_DIR)/dbuf-src.log 2>&1 || { tail -20 $(MODEL_DIR)/dbuf-src.log; exit 1; }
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
	if grep -q '"strip4"' $(DBUF_MODEL); then \
	  modelled=1; \
	  sets="$(DBUF_MARCH_SETS) $(DBUF_BENCH_SETS)"; \
	  reference="the expected results and $(DBUF_MODEL)"; \
	else \
	  modelled=0; \
	  sets="$(DBUF_MARCH_SETS)"; \
	  reference="the expected results"; \
	  echo "models-march: $(DBUF_MODEL) does not model release 1.7 yet, so its bench sets are not run"; \
	fi; \
	number=0; \
	for set in $$sets; do \
	  base=$(MODEL_DIR)/logs/banked_$$number; \
	  rm -f $$base.expected $$base.model; \
	  if [ "$$set" = none ] || [[ "$$set" == *@* ]]; then \
	    { echo "CYCLES 6400"; \
	      index=0; \
	      for key in $(DBUF_KEYS); do \
	        word=$$(tr ',' '\n' <<< "$$set" | sed -n "s/^$$key=[^@]*@//p"); \
	        printf "RESULT %d %s %s\n" $$index $$key $${word:-00000000}; \
	        index=$$((index + 1)); \
	      done; } > $$base.expected; \
	  fi; \
	  [ $$modelled -eq 0 ] || $(PYTHON) $(DBUF_MODEL) --predict $(call dbuf_plusargs,$$set) > $$base.model || failed=1; \
	  $(BANKED_BIN) $(call dbuf_plusargs,$$set) > $$base.verilator.log 2>&1; \
	  poppy sim -f $(BANKED_POPPY) --top sram_march_tb $(POPPY_FLAGS) $(call dbuf_plusargs,$$set) > $$base.poppy.log 2>&1 || failed=1; \
	  for simulator in verilator poppy; do \
	    grep -E '^(CYCLES|RESULT) ' $$base.$$simulator.log > $$base.$$simulator || true; \
	    agree=agree; \
	    for reference_file in $$base.expected $$base.model; do \
	      [ ! -e $$reference_file ] || cmp -s $$reference_file $$base.$$simulator || { agree=DIFFER; failed=1; }; \
	    done; \
	    printf "ten %-2d %-9s %-6s %s\n" $$number $$simulator $$agree "$$(awk '/^RESULT/ {printf "%s ", $$4}' $$base.$$simulator)"; \
	  done; \
	  [ "$$set" = none ] || printf "       faults %s\n" "$$(sed 's/@[0-9a-f]*//g' <<< "$$set")"; \
	  number=$$((number + 1)); \
	done; \
	[ $$failed -eq 0 ] && echo "models-march: both simulators agree with the reference model on every release 1.6 set and with $$reference on every release 1.7 set"; \
	exit $$failed
