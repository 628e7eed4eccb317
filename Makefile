# -----------------------------------------------------------------------------
# Makefile  Implementation flow of txseq, synthesis to GDS
# -----------------------------------------------------------------------------

include tools/flow.mk

COUPLANT_ENGINES ?= 2
PYTHON           ?= python3
FLOW_DIR         ?= build/flow
REPORT_DIR        = $(FLOW_DIR)/reports
LOG_DIR           = $(FLOW_DIR)/logs
SIGNOFF_CONFIG   ?= signoff/txseq.toml
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FINAL_DIR         = $(FLOW_DIR)/final
VIEWS_DIR        ?= build/views
CORNERS           = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Release 1.1 is an ECO on the release 1.0 database, built under its own
# folder (see the end of this file).
ECO_DIR          ?= build/eco
ECO_SYNTH         = $(ECO_DIR)/synth
ECO_FLOW          = $(ECO_DIR)/flow
ECO_FINAL         = $(ECO_FLOW)/final

# The ECO stage repairs what the extracted corners show after detailed
# routing, and the final database is taken from it.
ROUTED_STAGE = 10_eco

# The source list and its order are those of the design file.
DESIGN_JSON ?= design.json
RTL_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC    ?= constraints/func.sdc
SHIFT_SDC   ?= constraints/shift.sdc
SDC_FILES    = $(FUNC_SDC) $(SHIFT_SDC) constraints/txseq.sdc

# Outline, macros and pins: release 1.0's floorplan unless a level names its
# own, with the level's figures for the floorplan check and the supply grid.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_LEVEL  ?= release
PDN_STRAP_TOP    ?= 917.0
export PDN_STRAP_TOP

# SRAM clock branches end beside the pin where strips stand in their way.
SRAM_CLOCK_AT_PIN ?= 0
export SRAM_CLOCK_AT_PIN

# Reset pin nets held as buffer_ports leaves them (release 1.6).
PORT_BUFFERS_KEPT ?= 0
export PORT_BUFFERS_KEPT

# Scan port cells kept out of the repairs, and the electrical repair again
# after the downsizing (release 1.7).
SCAN_PORT_CELLS_KEPT  ?= 0
REPAIR_AFTER_RECOVERY ?= 0
export SCAN_PORT_CELLS_KEPT REPAIR_AFTER_RECOVERY

# The two-port surface store's views (release 1.7).
SRAM_2P ?= 0
export SRAM_2P

# Spare cells go into the speed grade's placement only.
SPARE_CELLS ?= 0

# Clock tree settings: release 1.0's, which the low-power part changes.
CTS_CLUSTER_SPAN ?= 60
CTS_BUF_LIST     ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_GATES_AT_SINKS ?= 0
CTS_MAX_SLEW     ?=
export CTS_CLUSTER_SPAN CTS_BUF_LIST CTS_GATES_AT_SINKS CTS_MAX_SLEW

export COUPLANT_ENGINES FLOW_DIR REPORT_DIR RTL_FILES ROUTED_STAGE FUNC_SDC SHIFT_SDC SPARE_CELLS
export SYNTH_DIR = $(FLOW_DIR)/synth
export SYNTH_SDC = $(FUNC_SDC)

.PHONY: all synth synth-modules floorplan pdn scan place cts route-global route eco finish gds ir-sources views own-views picture ci-flow equiv final-equiv signoff early worst-paths density clean FORCE
all: gds

# =============================================================================
# Input hashes
# =============================================================================

# A stage depends on a file holding the sha256 sums of its inputs, and that
# file is rewritten only when a sum changes, so touching a file or checking
# it out again rebuilds nothing.
define inputs_rule
$(FLOW_DIR)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SETUP = flow/setup.tcl Makefile tools/flow.mk
corner_spef = $(foreach corner,$(CORNERS),$(FLOW_DIR)/parasitics/$(1)_$(corner).spef)

$(eval $(call inputs_rule,1_synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl Makefile tools/flow.mk))
$(eval $(call inputs_rule,2_floorplan,$(SYNTH_DIR)/txseq.v $(SDC_FILES) $(FLOW_SETUP) $(FLOORPLAN_SCRIPT)))
$(eval $(call inputs_rule,3_scan,$(FLOW_DIR)/2_floorplan.odb $(FLOW_SETUP) flow/scan_swap.tcl))
$(eval $(call inputs_rule,4_pdn,$(FLOW_DIR)/3_scan.odb $(FLOW_SETUP) flow/pdn.tcl))
$(eval $(call inputs_rule,5_place_global,$(FLOW_DIR)/4_pdn.odb $(SDC_FILES) $(FLOW_SETUP) flow/place_global.tcl))
$(eval $(call inputs_rule,6_scan_stitch,$(FLOW_DIR)/5_place_global.odb $(SDC_FILES) $(FLOW_SETUP) flow/scan_stitch.tcl))
$(eval $(call inputs_rule,7_place_detail,$(FLOW_DIR)/6_scan_stitch.odb $(SDC_FILES) $(FLOW_SETUP) flow/place_detail.tcl $(if $(filter 1,$(SPARE_CELLS)),flow/spares.tcl)))
$(eval $(call inputs_rule,8_cts,$(FLOW_DIR)/7_place_detail.odb $(SDC_FILES) $(FLOW_SETUP) flow/cts.tcl))
$(eval $(call inputs_rule,9_route_global,$(FLOW_DIR)/8_cts.odb $(SDC_FILES) $(FLOW_SETUP) flow/route_global.tcl))
$(eval $(call inputs_rule,10_route_detail,$(FLOW_DIR)/9_route_global.odb $(SDC_FILES) $(FLOW_SETUP) flow/route_detail.tcl))
$(eval $(call inputs_rule,10_route_detail_rc,$(FLOW_DIR)/10_route_detail.def flow/extract.tcl Makefile))
$(eval $(call inputs_rule,10_eco,$(FLOW_DIR)/10_route_detail.odb $(call corner_spef,10_route_detail) $(SDC_FILES) $(FLOW_SETUP) flow/eco.tcl))
$(eval $(call inputs_rule,10_eco_rc,$(FLOW_DIR)/10_eco.def flow/extract.tcl Makefile))
$(eval $(call inputs_rule,10_power,$(FLOW_DIR)/10_eco.odb $(call corner_spef,10_eco) $(SDC_FILES) $(FLOW_SETUP) flow/power_recover.tcl))
$(eval $(call inputs_rule,10_power_rc,$(FLOW_DIR)/10_power.def flow/extract.tcl Makefile))
$(eval $(call inputs_rule,11_finish,$(FLOW_DIR)/$(ROUTED_STAGE).odb $(call corner_spef,$(ROUTED_STAGE)) $(SDC_FILES) $(FLOW_SETUP) flow/finish.tcl))

# =============================================================================
# Stages
# =============================================================================

synth: $(SYNTH_DIR)/txseq.v
$(SYNTH_DIR)/txseq.v: $(FLOW_DIR)/1_synth.inputs
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	/usr/bin/time -f "synth %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_synth,$(LOG_DIR)/1_synth)

# Cell counts by module, from a pass with the modules kept.
synth-modules:
	@mkdir -p $(FLOW_DIR)/synth_modules $(LOG_DIR)
	rm -rf $(FLOW_DIR)/synth_modules/stages
	SYNTH_MODULES=1 SYNTH_DIR=$(FLOW_DIR)/synth_modules $(call run_synth,$(LOG_DIR)/1_synth_modules)

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	/usr/bin/time -f "floorplan %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,$(FLOORPLAN_SCRIPT),$(LOG_DIR)/2_floorplan)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/2_floorplan.log

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.inputs
	/usr/bin/time -f "scan_swap %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/scan_swap.tcl,$(LOG_DIR)/3_scan)

pdn: $(FLOW_DIR)/4_pdn.odb
$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.inputs
	/usr/bin/time -f "pdn %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/pdn.tcl,$(LOG_DIR)/4_pdn)

$(FLOW_DIR)/5_place_global.odb: $(FLOW_DIR)/5_place_global.inputs
	/usr/bin/time -f "place_global %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/place_global.tcl,$(LOG_DIR)/5_place_global)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/5_place_global.log

scan: $(FLOW_DIR)/6_scan_stitch.odb
$(FLOW_DIR)/6_scan_stitch.odb: $(FLOW_DIR)/6_scan_stitch.inputs
	/usr/bin/time -f "scan_stitch %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/scan_stitch.tcl,$(LOG_DIR)/6_scan_stitch)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/6_scan_stitch.log

place: $(FLOW_DIR)/7_place_detail.odb
$(FLOW_DIR)/7_place_detail.odb: $(FLOW_DIR)/7_place_detail.inputs
	/usr/bin/time -f "place_detail %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/place_detail.tcl,$(LOG_DIR)/7_place_detail)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/7_place_detail.log
	$(PYTHON) flow/check_floorplan.py --legal --level $(FLOORPLAN_LEVEL) --def $(FLOW_DIR)/7_place_detail.def

cts: $(FLOW_DIR)/8_cts.odb
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_cts.inputs
	/usr/bin/time -f "cts %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/cts.tcl,$(LOG_DIR)/8_cts)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/8_cts.log

route-global: $(FLOW_DIR)/9_route_global.odb
$(FLOW_DIR)/9_route_global.odb: $(FLOW_DIR)/9_route_global.inputs
	/usr/bin/time -f "route_global %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/route_global.tcl,$(LOG_DIR)/9_route_global)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/9_route_global.log

route: $(FLOW_DIR)/10_route_detail.odb
$(FLOW_DIR)/10_route_detail.odb: $(FLOW_DIR)/10_route_detail.inputs
	/usr/bin/time -f "route_detail %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/route_detail.tcl,$(LOG_DIR)/10_route_detail)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/10_route_detail.log

# Parasitics of a routed stage at each corner, extracted as sign-off does.
# The router's own extraction differs from sign-off's (tools/README.rst), so
# this step runs in OpenROAD.
$(call corner_spef,%): $(FLOW_DIR)/%_rc.inputs
	@mkdir -p $(FLOW_DIR)/parasitics
	/usr/bin/time -f "extract_$* %e s" -a -o $(LOG_DIR)/times.txt \
	    env EXTRACT_DEF=$(FLOW_DIR)/$*.def EXTRACT_OUT=$(FLOW_DIR)/parasitics/$* \
	    openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(LOG_DIR)/extract_$*.log 2>&1
	$(PYTHON) flow/check_log.py $(LOG_DIR)/extract_$*.log

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

eco: $(FLOW_DIR)/10_eco.odb
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.inputs
	/usr/bin/time -f "eco %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/eco.tcl,$(LOG_DIR)/10_eco)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/10_eco.log

# Downsizing on the routed database, for the low-power part.
$(FLOW_DIR)/10_power.odb: $(FLOW_DIR)/10_power.inputs
	/usr/bin/time -f "power_recover %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/power_recover.tcl,$(LOG_DIR)/10_power)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/10_power.log

# The final database, DEF, netlists and one SPEF for each corner come from
# one run of the finish stage.
FINAL_FILES = $(addprefix $(FINAL_DIR)/,txseq.odb txseq.v txseq_physical.v txseq.lef txseq_func.sdc txseq_shift.sdc \
                $(foreach corner,$(CORNERS),txseq_$(corner).spef))

finish: $(FINAL_DIR)/txseq.def
$(FINAL_DIR)/txseq.def: $(FLOW_DIR)/11_finish.inputs
	/usr/bin/time -f "finish %e s" -a -o $(LOG_DIR)/times.txt \
	    $(call run_pnr,flow/finish.tcl,$(LOG_DIR)/11_finish)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/11_finish.log
$(FINAL_FILES): $(FINAL_DIR)/txseq.def ;

gds: $(FINAL_DIR)/txseq.gds
$(FINAL_DIR)/txseq.gds: $(FINAL_DIR)/txseq.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@

# Feed points for the drop analysis, as the [power] table of sign-off, at the
# assumed strap pitch of 120 um and at a coarser 240 um.
ir-sources: $(FINAL_DIR)/ir_sources.toml $(FINAL_DIR)/ir_sources_240.toml
$(FINAL_DIR)/ir_sources.toml: $(FINAL_DIR)/txseq.def flow/ir_sources.py
	$(PYTHON) flow/ir_sources.py $< > $@
$(FINAL_DIR)/ir_sources_240.toml: $(FINAL_DIR)/txseq.def flow/ir_sources.py
	$(PYTHON) flow/ir_sources.py --pitch 240 $< > $@

# =============================================================================
# Views
# =============================================================================

# Each corner's Liberty comes from a session of its own.
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,txseq.gds txseq.lef txseq.v txseq_physical.v txseq_func.sdc txseq_shift.sdc \
               $(foreach corner,$(CORNERS),txseq_$(corner).lib txseq_$(corner).spef))

views: own-views
own-views: $(VIEW_FILES) $(VIEWS_DIR)/views.checked

# The abstract gets the antenna figures of its signal pins from the final
# DEF, and is then held to the pin plan and the obstruction rule.
VIEW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
            $(if $(filter 1,$(SRAM_2P)),$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef)
$(VIEWS_DIR)/txseq.lef: $(FINAL_DIR)/txseq.lef $(FINAL_DIR)/txseq.def flow/lef_antenna.py flow/check_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lef_antenna.py --def $(FINAL_DIR)/txseq.def $(addprefix --cell-lef ,$(VIEW_LEFS)) $< $@.new
	$(PYTHON) flow/check_lef.py --def $(FINAL_DIR)/txseq.def $@.new
	mv $@.new $@

# The netlist and each mode's SDC must be readable with nothing else.
$(VIEWS_DIR)/views.checked: $(addprefix $(VIEWS_DIR)/,txseq.v txseq_func.sdc txseq_shift.sdc) flow/check_views.tcl
	VIEWS_DIR=$(VIEWS_DIR) $(call run_pnr,flow/check_views.tcl,$(LOG_DIR)/check_views)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/check_views.log
	touch $@

$(VIEWS_DIR)/txseq_%.lib: $(FINAL_DIR)/txseq.def flow/views.tcl $(SDC_FILES) $(FLOW_SETUP)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call run_pnr,flow/views.tcl,$(LOG_DIR)/views_$*)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/views_$*.log
$(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Picture, checks and sign-off
# =============================================================================

picture: doc/txseq_placed.png doc/txseq.png
doc/txseq_placed.png: $(FLOW_DIR)/7_place_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the placed layout"

doc/txseq.png: $(FINAL_DIR)/txseq.def flow/picture.tcl
	PICTURE_STAGE=final/txseq PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the routed layout"

# The CI part: each stage through global placement stops on its own faults
# (an unmatched constraint, an unconstrained end, a misplaced macro, an open
# supply pin), and the floorplan check follows.
ci-flow: $(FLOW_DIR)/5_place_global.odb
	$(PYTHON) flow/check_floorplan.py --level $(FLOORPLAN_LEVEL) --def $(FLOW_DIR)/5_place_global.def

equiv: $(FLOW_DIR)/7_place_detail.odb
	$(call run_equiv,$(FLOW_DIR)/equiv,$(FLOW_DIR)/7_place_detail.v,$(realpath $(SYNTH_DIR))/stages)

# The routed netlist against the RTL.
final-equiv: $(FINAL_DIR)/txseq.def
	$(call run_equiv,$(FLOW_DIR)/equiv_final,$(FINAL_DIR)/txseq.v,$(realpath $(SYNTH_DIR))/stages)

# The whole sign-off, once every file that it reads has been built, then the
# project's own checks; every part runs even when an earlier one fails.
SIGNOFF_FLAGS ?=

# Release 1.0 and its ECO, release 1.1, are signed off one after the other,
# and the project's own checks and the engine-count runs follow on each, with
# the equivalence of the ECO's netlist and the patched RTL last.
MASK_CONFIG ?= signoff/txseq_mask.toml

# The 160 MHz grade follows with the same steps, its engine runs at its own
# period, and the equivalence of its routed netlist and the patched RTL.
G160_CONFIG ?= signoff/txseq_160.toml

# Release 1.3, the metal ECO on the grade, follows with its own bench at the
# grade's period, its floorplan check on the routed layout and the
# equivalence of its routed netlist and its patched RTL.
SHOT_CONFIG ?= signoff/txseq_160_shot.toml

# Release 1.4, the low-power part, follows with its own checks, engine
# runs at 7.14 ns, the equivalence of its routed netlist and its RTL, the
# lock-step run of its RTL beside release 1.3's over every bench run, and the
# sequential equivalence of the two RTLs. When that proof ends without an
# answer (exit 2) after the netlist was proved against its own RTL, the item
# is reported open and the lock-step run stands in; a difference fails.
# Release 1.5, the compact part, gets the same steps as release 1.4 with
# the floorplan check and strip crossings of its own arrangement.
LP_EQUIV_RUN   = build/lp-equiv/lp
rtl_equiv_open = { [ "$$(cat $(LP_EQUIV_RUN)/own.status 2>/dev/null)" = 0 ] && \
                   [ "$$(cat $(LP_EQUIV_RUN)/seq.status 2>/dev/null)" = 2 ] && \
                   echo "lp-rtl-equiv: OPEN, no answer from the equivalence tool; the lock-step run stands in" || status=1; }

# Release 1.6, the self-test part, gets release 1.5's steps, its own
# floorplan check, the lock-step run of its RTL beside release 1.4's and the
# proof of the two RTLs under the APB guard, reported as release 1.4's. The
# two RTL proofs need no layout and run beside the sign-offs, four threads
# each, within their own time budgets.
# Release 1.7, the double-buffered table part, is signed off with the same
# flags as the other seven levels, and its verdict decides the call as
# theirs do. Its own checks follow: floorplan and strip crossings, engine
# runs, SRAM access counts, random start states, the ordered comparison
# with release 1.6 and the equivalence of its routed netlist.
# The call starts only with room on the disk for eight layouts and their
# sign-off folders.
SIGNOFF_DISK_GB ?= 45
BIST_EQUIV_RUN   = build/bist-equiv/bist
bist_equiv_open  = { [ "$$(cat $(BIST_EQUIV_RUN)/own.status 2>/dev/null)" = 0 ] && \
                     [ "$$(cat $(BIST_EQUIV_RUN)/seq.status 2>/dev/null)" = 2 ] && \
                     echo "bist-rtl-equiv: OPEN, no answer from the equivalence tool; the lock-step run stands in" || status=1; }

.PHONY: disk-check
disk-check:
	@free=$$(df -P -BG . | awk 'NR == 2 {sub("G", "", $$4); print $$4}'); \
	if [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	    echo "disk-check: $$free GB free, $(SIGNOFF_DISK_GB) GB needed"; exit 1; fi; \
	echo "disk-check: $$free GB free"

signoff: disk-check
	$(MAKE) signoff-levels

.PHONY: signoff-levels
signoff-levels: $(SYNTH_DIR)/txseq.v $(FINAL_DIR)/txseq.gds $(ECO_SYNTH)/txseq.v $(ECO_FINAL)/txseq.gds g160-synth g160-gds \
         shot-synth shot-gds lp-synth lp-gds compact-synth compact-gds bist-synth bist-gds dbuf-synth dbuf-gds views
	status=0; \
	mkdir -p build/rtl-proofs; \
	{ $(MAKE) lp-rtl-equiv > build/rtl-proofs/lp.log 2>&1; echo $$? > build/rtl-proofs/lp.exit; } & lp_proof=$$!; \
	{ $(MAKE) bist-rtl-equiv > build/rtl-proofs/bist.log 2>&1; echo $$? > build/rtl-proofs/bist.exit; } & bist_proof=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(MASK_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(G160_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SHOT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(BIST_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(DBUF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks engines || status=1; \
	$(MAKE) -k own-checks FINAL_DIR=$(ECO_FINAL) CHECK_DIR=build/checks_mask || status=1; \
	$(MAKE) -k g160-own-checks || status=1; \
	$(MAKE) -k shot-own-checks || status=1; \
	$(MAKE) shot-floorplan-check || status=1; \
	$(MAKE) -k lp-own-checks || status=1; \
	$(MAKE) lp-floorplan-check || status=1; \
	$(MAKE) -k compact-own-checks || status=1; \
	$(MAKE) compact-floorplan-check || status=1; \
	$(MAKE) -k bist-own-checks || status=1; \
	$(MAKE) bist-floorplan-check || status=1; \
	$(MAKE) -k dbuf-own-checks || status=1; \
	$(MAKE) dbuf-floorplan-check || status=1; \
	$(MAKE) -f tools/sim.mk engines LP=1 ENGINE_DIR=$(LP_DIR)/engines || status=1; \
	$(MAKE) -f tools/sim.mk engines LP=1 ENGINE_DIR=$(COMPACT_DIR)/engines || status=1; \
	$(MAKE) -f tools/sim.mk engines BIST=1 ENGINE_DIR=$(BIST_DIR)/engines || status=1; \
	$(MAKE) -f tools/sim.mk dbuf-engines || status=1; \
	$(MAKE) -f tools/sim.mk dbuf-scan || status=1; \
	$(MAKE) -f tools/sim.mk poppy-random DBUF=1 || status=1; \
	$(MAKE) -f tools/dbuf_compare.mk dbuf-compare dbuf-compare-fault || status=1; \
	$(MAKE) -f tools/sim.mk engines ECO=1 || status=1; \
	$(MAKE) -f tools/sim.mk engines ECO=1 PERIOD=6.25 ENGINE_DIR=$(G160_DIR)/engines || status=1; \
	$(MAKE) -f tools/sim.mk engines SHOT=1 PERIOD=6.25 ENGINE_DIR=$(SHOT_DIR)/engines || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) g160-final-equiv || status=1; \
	$(MAKE) shot-equiv || status=1; \
	$(MAKE) lp-final-equiv || status=1; \
	$(MAKE) compact-final-equiv || status=1; \
	$(MAKE) bist-final-equiv || status=1; \
	$(MAKE) dbuf-final-equiv || status=1; \
	$(MAKE) -f tools/sim.mk lockstep LP=1 || status=1; \
	$(MAKE) bist-lockstep || status=1; \
	wait $$lp_proof $$bist_proof; \
	tail -n 3 build/rtl-proofs/lp.log build/rtl-proofs/bist.log; \
	[ "$$(cat build/rtl-proofs/lp.exit)" = 0 ] || $(rtl_equiv_open); \
	[ "$$(cat build/rtl-proofs/bist.exit)" = 0 ] || $(bist_equiv_open); \
	exit $$status

early: $(FLOW_DIR)/7_place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_place_detail.def

# Drawn density of each layer of the final GDS, for the chip's fill.
density: $(FINAL_DIR)/txseq.gds flow/metal_density.py
	$(KLAYOUT_PYTHON) flow/metal_density.py $<

# Worst setup and hold path of each mode at the slow and fast corner, timed
# again on a sign-off run's layout and parasitics (PATHS_LAYOUT names its
# output folder) with the wire delays listed; PATHS_THROUGH keeps only paths
# through the cells it names.
PATHS_LAYOUT  ?= build/signoff/txseq
PATHS_DIR     ?= build/paths
PATHS_THROUGH ?=
export PATHS_THROUGH

worst-paths:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/summary.txt
	@for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_DIR)/$${mode}_$$corner \
	    openroad -exit -no_splash -threads $(THREADS) flow/worst_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	    for side in setup hold; do \
	        $(PYTHON) flow/path_summary.py "$$mode $$corner" $(PATHS_DIR)/$${mode}_$${corner}_$$side.rpt >> $(PATHS_DIR)/summary.txt || exit 1; \
	    done; done; done
	@cat $(PATHS_DIR)/summary.txt

clean:
	rm -rf $(FLOW_DIR)

# =============================================================================
# Model, cases and project checks
# =============================================================================

include checks/checks.mk

.PHONY: cases model-test engines ci bench-periods

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q model/test_mbist.py
	$(PYTHON) model/txseq_mbist.py --check

# Release 1.7's model in its copy, its cases, and its self-test results
# against the fault runs of the level's design file.
.PHONY: dbuf-model-test dbuf-model-tree dbuf-model-patch
dbuf-model-test: dbuf-src
	$(PYTHON) -m pytest -q $(DBUF_SRC)/model/test_model.py
	$(PYTHON) $(DBUF_SRC)/model/gen_cases.py --check
	$(PYTHON) -m pytest -q $(DBUF_SRC)/model/test_mbist.py
	$(PYTHON) $(DBUF_SRC)/model/txseq_mbist.py --check --design eco/design_dbuf.json

# The model patch carries the cases and results that its model writes.
# dbuf-model-tree unpacks release 1.6's model and tests (a) and the patched
# ones (b) for editing; dbuf-model-patch writes the generated files into b
# and the patch back from a and b.
DBUF_MODEL = build/dbuf-model

dbuf-model-tree: bist-src
	rm -rf $(DBUF_MODEL) && mkdir -p $(DBUF_MODEL)/a $(DBUF_MODEL)/b
	tar cf - -C $(BIST_SRC) model tests | tar xf - -C $(DBUF_MODEL)/a
	tar cf - -C $(BIST_SRC) model tests | tar xf - -C $(DBUF_MODEL)/b
	patch -s -p1 -d $(DBUF_MODEL)/b < eco/txseq_dbuf_model.patch

dbuf-model-patch:
	@test -d $(DBUF_MODEL)/b || { echo "dbuf-model-patch: run make dbuf-model-tree first" >&2; exit 1; }
	$(PYTHON) $(DBUF_MODEL)/b/model/gen_cases.py
	$(PYTHON) $(DBUF_MODEL)/b/model/txseq_mbist.py --write --design eco/design_dbuf.json
	sed '/^--- a\//,$$d' eco/txseq_dbuf_model.patch > $(DBUF_MODEL)/patch
	cd $(DBUF_MODEL) && { diff -ruN -x __pycache__ -x .pytest_cache a b > diff; test $$? -eq 1; }
	sed -E '/^diff /d; s/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(DBUF_MODEL)/diff >> $(DBUF_MODEL)/patch
	mv $(DBUF_MODEL)/patch eco/txseq_dbuf_model.patch

# Workload at one, two and three couplant engines, outside sign-off.
engines:
	$(MAKE) -f tools/sim.mk engines

# Every bench run of both releases at each clk period and seed of the
# lists (defaults in tools/sim.mk), failing on any run that does not pass.
bench-periods:
	$(MAKE) -f tools/sim.mk periods
	$(MAKE) eco-src
	$(MAKE) -f tools/sim.mk periods ECO=1
	$(MAKE) shot-src
	$(MAKE) -f tools/sim.mk periods SHOT=1
	$(MAKE) lp-src
	$(MAKE) -f tools/sim.mk periods LP=1

# The landing test: model, function checks with mutants and coverage of
# release 1.0 and of the patched release 1.1 at 7.14 ns, both benches at the
# grade's 6.25 ns, the flow through placement, equivalence, early sign-off
# and the floorplan check, the same flow checks of the 160 MHz grade, and the
# release 1.3 bench on its patched copy at 6.25 ns. Release 1.7 gets release
# 1.0's function and flow checks, then the ordered comparison with release
# 1.6.
# The patched copies are made first, and four chains then run side by side
# in folders of their own, within the machine's 15 cores: 4 for the function
# checks of releases 1.0 to 1.2, 3 for releases 1.3 to 1.6, 6 for release
# 1.7's function checks and 2 for the bench periods, flows and comparison.
# Every copy must be up to date before the split, because models-march and
# dbuf-compare both call make dbuf-src, which would otherwise rebuild
# build/dbuf/src under the other chain. A chain stops at its first failure,
# and the call fails when any chain does. Each line of a chain is printed
# under its name and kept in build/ci/CHAIN.log.
CI_CHAINS  = ci-1.0-1.2 ci-1.3-1.6 ci-1.7 ci-flows
CI_LOG_DIR = build/ci

ci: model-test dbuf-model-test
	$(MAKE) eco-src shot-src lp-src bist-src dbuf-src
	@rm -rf $(CI_LOG_DIR) && mkdir -p $(CI_LOG_DIR)
	@for chain in $(CI_CHAINS); do \
	    label=$$(printf '%-8s|' $${chain#ci-}); \
	    { start=$$(date +%s); $(MAKE) $$chain; echo $$? $$(( $$(date +%s) - start )) > $(CI_LOG_DIR)/$$chain.exit; } 2>&1 \
	        | tee $(CI_LOG_DIR)/$$chain.log | sed -u "s/^/$$label /" & \
	done; \
	wait; \
	status=0; \
	for chain in $(CI_CHAINS); do \
	    code=none; seconds=0; \
	    [ -s $(CI_LOG_DIR)/$$chain.exit ] && read code seconds < $(CI_LOG_DIR)/$$chain.exit; \
	    if [ "$$code" = 0 ]; then echo "ci: $$chain passed in $$seconds s"; continue; fi; \
	    status=1; \
	    echo "ci: $$chain FAILED (exit $$code) after $$seconds s, the end of $(CI_LOG_DIR)/$$chain.log:"; \
	    tail -n 40 $(CI_LOG_DIR)/$$chain.log; \
	done; \
	exit $$status

.PHONY: ci-1.0-1.2 ci-1.3-1.6 ci-1.7 ci-flows

# Function checks of releases 1.0 to 1.2
ci-1.0-1.2:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function
	signoff run $(MASK_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-mask-function
	signoff run $(G160_CONFIG) --only lock,design,bench -j 4 --out build/signoff/ci-g160-function

# Releases 1.3 to 1.6
ci-1.3-1.6:
	signoff run $(SHOT_CONFIG) --only lock,design,bench -j 3 --out build/signoff/ci-shot-function
	$(MAKE) -f tools/sim.mk periods PERIODS=6.25 JOBS=3 SHOT=1
	signoff run $(LP_CONFIG) --only lock,design,bench -j 3 --out build/signoff/ci-lp-function
	signoff run $(COMPACT_CONFIG) --only lock,design -j 3 --out build/signoff/ci-compact-design
	$(MAKE) -f tools/sram_models.mk models models-fault models-march JOBS=3
	signoff run $(BIST_CONFIG) --only lock,design -j 3 --out build/signoff/ci-bist-design

# Function checks of release 1.7
ci-1.7:
	signoff run $(DBUF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-dbuf-function

# Bench periods of releases 1.0 and 1.1, flows of releases 1.0, 1.2 and 1.7,
# and the ordered comparison
ci-flows:
	$(MAKE) -f tools/sim.mk periods PERIODS=6.25 JOBS=2 PARALLEL=2
	$(MAKE) -f tools/sim.mk periods PERIODS=6.25 JOBS=2 PARALLEL=2 ECO=1
	$(MAKE) ci-flow equiv early THREADS=2
	$(MAKE) g160-ci-flow g160-equiv g160-early THREADS=2
	$(MAKE) dbuf-ci-flow dbuf-equiv dbuf-early THREADS=2
	$(MAKE) -f tools/dbuf_compare.mk dbuf-compare-check dbuf-compare DBUF_COMPARE_JOBS=2

FORCE:

# =============================================================================
# Release 1.1 element mask (ECO)
# =============================================================================

# The patched RTL, bench and model are a copy of the released files with the
# patches of eco/ applied in order; release 1.0 itself is never changed.
# The copy's model then adds the masked frame cases beside the released
# ones, and stops if any released case would come out different.
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCHES   = $(sort $(wildcard eco/txseq_mask_*.patch))
ECO_BASE      = $(shell git ls-files rtl tb model tests checks) design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_BASE) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_BASE) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --add
	touch $@

# The patched RTL's synthesis is the reference of the ECO's equivalence check
# and gives the change's cell count. The ECO logic itself is synthesized from
# eco/txseq_mask_eco*.sv, which states the change against release 1.0's nets.
ECO_LOGIC_DIR = $(ECO_DIR)/logic
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_LOGIC     = rtl/txseq_clock_gate.sv eco/txseq_mask_eco_regs.sv eco/txseq_mask_eco_law.sv eco/txseq_mask_eco.sv
ECO_ENV       = FLOW_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_FLOW)/reports

.PHONY: eco-synth eco-logic eco eco-gds eco-equiv
eco-synth: $(ECO_SYNTH)/txseq.v
$(ECO_SYNTH)/txseq.v: $(ECO_SRC)/applied tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(ECO_SYNTH)
	rm -rf $(ECO_SYNTH)/stages
	SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" $(call run_synth,$(ECO_SYNTH)/synth)

eco-logic: $(ECO_LOGIC_DIR)/txseq_mask_eco.tcl
$(ECO_LOGIC_DIR)/txseq_mask_eco.tcl: $(ECO_LOGIC) tools/synth_eco.tcl flow/eco_netlist.py
	@mkdir -p $(ECO_LOGIC_DIR)
	ECO_SYNTH_DIR=$(ECO_LOGIC_DIR) ECO_RTL_FILES="$(ECO_LOGIC)" $(call run_synth_eco,$(ECO_LOGIC_DIR)/synth)
	$(PYTHON) flow/eco_netlist.py $(ECO_LOGIC_DIR)/txseq_mask_eco.v $@

# Stages on the release 1.0 final database, each saved under $(ECO_FLOW).
define eco_inputs_rule
$(ECO_FLOW)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

eco_spef = $(foreach corner,$(CORNERS),$(ECO_FLOW)/parasitics/$(1)_$(corner).spef)
ECO_SETUP = $(FLOW_SETUP) flow/mask_common.tcl

$(eval $(call eco_inputs_rule,20_mask_place,$(FINAL_DIR)/txseq.odb $(ECO_LOGIC_DIR)/txseq_mask_eco.tcl $(ECO_SETUP) flow/mask_place.tcl))
$(eval $(call eco_inputs_rule,21_mask_clock,$(ECO_FLOW)/20_mask_place.odb $(ECO_SETUP) flow/mask_clock.tcl))
$(eval $(call eco_inputs_rule,22_mask_scan,$(ECO_FLOW)/21_mask_clock.odb $(ECO_SETUP) flow/mask_scan.tcl))
$(eval $(call eco_inputs_rule,23_mask_route,$(ECO_FLOW)/22_mask_scan.odb $(SDC_FILES) $(ECO_SETUP) flow/mask_route.tcl))
$(eval $(call eco_inputs_rule,23_mask_route_rc,$(ECO_FLOW)/23_mask_route.def flow/extract.tcl Makefile))
$(eval $(call eco_inputs_rule,24_mask_repair,$(ECO_FLOW)/23_mask_route.odb $(call eco_spef,23_mask_route) $(SDC_FILES) $(ECO_SETUP) flow/mask_repair.tcl))
$(eval $(call eco_inputs_rule,24_mask_repair_rc,$(ECO_FLOW)/24_mask_repair.def flow/extract.tcl Makefile))
$(eval $(call eco_inputs_rule,25_finish,$(ECO_FLOW)/24_mask_repair.odb $(call eco_spef,24_mask_repair) $(SDC_FILES) $(FLOW_SETUP) flow/finish.tcl))

$(ECO_FLOW)/20_mask_place.odb: $(ECO_FLOW)/20_mask_place.inputs
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_ENV) ECO_START=$(FINAL_DIR)/txseq.odb ECO_PATCH_TCL=$(ECO_LOGIC_DIR)/txseq_mask_eco.tcl \
	    $(call run_pnr,flow/mask_place.tcl,$(ECO_FLOW)/logs/20_mask_place)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/20_mask_place.log

$(ECO_FLOW)/21_mask_clock.odb: $(ECO_FLOW)/21_mask_clock.inputs
	$(ECO_ENV) $(call run_pnr,flow/mask_clock.tcl,$(ECO_FLOW)/logs/21_mask_clock)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/21_mask_clock.log

$(ECO_FLOW)/22_mask_scan.odb: $(ECO_FLOW)/22_mask_scan.inputs
	$(ECO_ENV) $(call run_pnr,flow/mask_scan.tcl,$(ECO_FLOW)/logs/22_mask_scan)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/22_mask_scan.log

$(ECO_FLOW)/23_mask_route.odb: $(ECO_FLOW)/23_mask_route.inputs
	$(ECO_ENV) MASK_ROUTE_FROM=22_mask_scan MASK_ROUTE_STAGE=23_mask_route \
	    $(call run_pnr,flow/mask_route.tcl,$(ECO_FLOW)/logs/23_mask_route)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/23_mask_route.log

$(ECO_FLOW)/24_mask_repair.odb: $(ECO_FLOW)/24_mask_repair.inputs
	$(ECO_ENV) $(call run_pnr,flow/mask_repair.tcl,$(ECO_FLOW)/logs/24_mask_repair)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/24_mask_repair.log

$(ECO_FLOW)/%.def: $(ECO_FLOW)/%.odb ;

$(call eco_spef,%): $(ECO_FLOW)/%_rc.inputs
	@mkdir -p $(ECO_FLOW)/parasitics
	env EXTRACT_DEF=$(ECO_FLOW)/$*.def EXTRACT_OUT=$(ECO_FLOW)/parasitics/$* \
	    openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(ECO_FLOW)/logs/extract_$*.log 2>&1
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/extract_$*.log

eco: $(ECO_FINAL)/txseq.def
# Every release cell must be kept, and only the inputs that the change moves
# on purpose may take another driver (report in reports/rewired.txt).
$(ECO_FINAL)/txseq.def: $(ECO_FLOW)/25_finish.inputs flow/eco_rewired.py
	$(ECO_ENV) ROUTED_STAGE=24_mask_repair $(call run_pnr,flow/finish.tcl,$(ECO_FLOW)/logs/25_finish)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/25_finish.log
	$(PYTHON) flow/eco_rewired.py $(FINAL_DIR)/txseq.v $(ECO_FINAL)/txseq.v --report $(ECO_FLOW)/reports/rewired.txt
$(addprefix $(ECO_FINAL)/,txseq.odb txseq.v txseq_physical.v txseq.lef txseq_func.sdc txseq_shift.sdc \
    $(foreach corner,$(CORNERS),txseq_$(corner).spef)): $(ECO_FINAL)/txseq.def ;

# The ECO's routed netlist against the patched RTL; the release cells keep
# the names of release 1.0's synthesis, whose stages give the hints.
eco-equiv: $(ECO_FINAL)/txseq.def
	$(call run_equiv,$(ECO_DIR)/equiv,$(ECO_FINAL)/txseq.v,$(realpath $(SYNTH_DIR))/stages,$(ECO_RTL_FILES))

eco-gds: $(ECO_FINAL)/txseq.gds
$(ECO_FINAL)/txseq.gds: $(ECO_FINAL)/txseq.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $< $@

# The ECO's new cells on the release layout, for the documents.
picture: doc/txseq_mask.png
doc/txseq_mask.png: $(ECO_FINAL)/txseq.def flow/eco_picture.py
	$(KLAYOUT_PYTHON) flow/eco_picture.py $< $(ECO_FLOW)/release_cells.txt $@ $(VIEW_LEFS)
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/eco_picture.py) from the release 1.1 ECO layout"

# Release 1.1 views come from the ECO layout, and its LEF must keep the
# release 1.0 pins and size.
MASK_VIEWS_DIR  ?= build/views_mask
MASK_VIEW_FILES  = $(patsubst $(VIEWS_DIR)/%,$(MASK_VIEWS_DIR)/%,$(VIEW_FILES))

views: $(MASK_VIEW_FILES) $(MASK_VIEWS_DIR)/views.checked $(MASK_VIEWS_DIR)/pins.checked

$(MASK_VIEWS_DIR)/txseq.lef: $(ECO_FINAL)/txseq.lef $(ECO_FINAL)/txseq.def flow/lef_antenna.py flow/check_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lef_antenna.py --def $(ECO_FINAL)/txseq.def $(addprefix --cell-lef ,$(VIEW_LEFS)) $< $@.new
	$(PYTHON) flow/check_lef.py --def $(ECO_FINAL)/txseq.def $@.new
	mv $@.new $@

$(MASK_VIEWS_DIR)/pins.checked: $(VIEWS_DIR)/txseq.lef $(MASK_VIEWS_DIR)/txseq.lef flow/compare_lef_pins.py
	$(PYTHON) flow/compare_lef_pins.py $(VIEWS_DIR)/txseq.lef $(MASK_VIEWS_DIR)/txseq.lef
	touch $@

$(MASK_VIEWS_DIR)/views.checked: $(addprefix $(MASK_VIEWS_DIR)/,txseq.v txseq_func.sdc txseq_shift.sdc) flow/check_views.tcl
	VIEWS_DIR=$(MASK_VIEWS_DIR) $(call run_pnr,flow/check_views.tcl,$(ECO_FLOW)/logs/check_views)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/check_views.log
	touch $@

$(MASK_VIEWS_DIR)/txseq_%.lib: $(ECO_FINAL)/txseq.def flow/views.tcl $(SDC_FILES) $(FLOW_SETUP)
	@mkdir -p $(@D)
	$(ECO_ENV) VIEW_CORNER=$* VIEWS_DIR=$(MASK_VIEWS_DIR) $(call run_pnr,flow/views.tcl,$(ECO_FLOW)/logs/views_$*)
	$(PYTHON) flow/check_log.py $(ECO_FLOW)/logs/views_$*.log
$(MASK_VIEWS_DIR)/%: $(ECO_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# Feed points of the drop analysis, kept in the repository for sign-off.
signoff/txseq_power%toml: $(FINAL_DIR)/ir_sources%toml
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from the final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every $(if $(filter _%,$*),$(patsubst _%.,%,$*),120) um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; cat $<; } > $@

# Feed points of the ECO layout, for its own sign-off configuration.
signoff/txseq_mask_power.toml: $(ECO_FINAL)/txseq.def flow/ir_sources.py
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from the ECO's final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every 120 um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; $(PYTHON) flow/ir_sources.py $<; } > $@

# =============================================================================
# Release 1.2 speed grade, 160 MHz
# =============================================================================

# The release 1.1 function synthesized again with clk at 6.25 ns and laid
# out by the same scripts under its own folder, as make g160-TARGET (synth,
# place, cts, route-global, groups, ci-flow, equiv, early).
G160_DIR ?= build/g160
G160_VARS = FLOW_DIR=$(G160_DIR)/flow DESIGN_JSON=design_160.json \
            FUNC_SDC=constraints/func_160.sdc SHIFT_SDC=constraints/shift_160.sdc \
            SIGNOFF_CONFIG=signoff/txseq_160.toml VIEWS_DIR=$(G160_DIR)/views CHECK_DIR=$(G160_DIR)/checks \
            SPARE_CELLS=1 SYNTH_EFFORT=high

.PHONY: g160-pins
g160-%: $(ECO_SRC)/applied FORCE
	$(MAKE) $* $(G160_VARS)

# The grade's views are built and checked as release 1.0's, and its LEF must
# keep release 1.0's pins, pin order and size.
views: g160-own-views g160-pins

g160-pins: $(VIEWS_DIR)/txseq.lef g160-own-views
	$(PYTHON) flow/compare_lef_pins.py $(VIEWS_DIR)/txseq.lef $(G160_DIR)/views/txseq.lef

picture: doc/txseq_160.png
doc/txseq_160.png: $(G160_DIR)/flow/final/txseq.def flow/picture.tcl
	FLOW_DIR=$(G160_DIR)/flow PICTURE_STAGE=final/txseq PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(G160_DIR)/flow/logs/picture_final.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the 160 MHz grade's routed layout"

# Spare groups of the grade's routed layout: count, area and places, and a
# picture. The script fails if a spare input is not tied or an output wired.
picture: doc/txseq_160_spares.png
doc/txseq_160_spares.png: $(G160_DIR)/flow/final/txseq.def flow/spare_picture.py
	$(KLAYOUT_PYTHON) flow/spare_picture.py $< $@ $(VIEW_LEFS) > $(G160_DIR)/flow/reports/spares.txt
	$(PYTHON) flow/tag_png.py $@ "Generated by flow/spare_picture.py from the 160 MHz grade's routed layout"

# Feed points of the grade's own routed layout.
signoff/txseq_160_power.toml: $(G160_DIR)/flow/final/txseq.def flow/ir_sources.py
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from the speed grade's final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every 120 um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; $(PYTHON) flow/ir_sources.py $<; } > $@

# Worst path of each timing group, total negative slack and failing
# endpoints of a saved stage (GROUPS_STAGE, final/txseq for the final
# layout with its extracted parasitics) in both modes, with setup and hold
# at the three corners, and the ten worst setup endpoints.
GROUPS_STAGE      ?= 7_place_detail
GROUPS_CLOCKS     ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_%,$(GROUPS_STAGE)),ideal,propagated)
GROUPS_PARASITICS ?= $(if $(filter 9_%,$(GROUPS_STAGE)),global_routing,$(if $(filter final/%,$(GROUPS_STAGE)),extracted,placement))
export GROUPS_STAGE GROUPS_CLOCKS GROUPS_PARASITICS

.PHONY: groups
groups: $(FLOW_DIR)/$(GROUPS_STAGE).odb
	for mode in func shift; do \
	    GROUPS_MODE=$$mode $(call run_pnr,flow/path_groups.tcl,$(LOG_DIR)/groups_$(subst /,_,$(GROUPS_STAGE))_$$mode) || exit 1; \
	    cat $(REPORT_DIR)/$(subst /,_,$(GROUPS_STAGE))_$${mode}_groups.txt; done

# =============================================================================
# Release 1.3 shot index (metal-only ECO on the grade)
# =============================================================================

# The patched RTL, bench and model of release 1.3 are a copy of release 1.1's
# patched files (make eco-src) with the patches eco/txseq_shot_*.patch applied
# in order; the copy's model then adds its cases beside the released ones.
SHOT_DIR     ?= build/shot
SHOT_SRC      = $(SHOT_DIR)/src
SHOT_PATCHES  = $(sort $(wildcard eco/txseq_shot_*.patch))

.PHONY: shot-src
shot-src: $(SHOT_SRC)/applied
$(SHOT_SRC)/applied: $(ECO_SRC)/applied $(SHOT_PATCHES)
	rm -rf $(SHOT_SRC) && mkdir -p $(SHOT_SRC)
	tar cf - -C $(ECO_SRC) --exclude applied . | tar xf - -C $(SHOT_SRC)
	for patch in $(SHOT_PATCHES); do patch -s -p1 -d $(SHOT_SRC) < $$patch || exit 1; done
	$(PYTHON) $(SHOT_SRC)/model/gen_cases.py --add
	touch $@

# The ECO's flow runs the release scripts under its own folder as make
# shot-TARGET (synth of the patched RTL, finish, gds, own-checks, own-views,
# final-equiv), from the grade's final database.
SHOT_VARS = FLOW_DIR=$(SHOT_DIR)/flow DESIGN_JSON=eco/design_shot.json \
            FUNC_SDC=constraints/func_160.sdc SHIFT_SDC=constraints/shift_160.sdc \
            SIGNOFF_CONFIG=signoff/txseq_160_shot.toml VIEWS_DIR=$(SHOT_DIR)/views CHECK_DIR=$(SHOT_DIR)/checks \
            SPARE_CELLS=1 SYNTH_EFFORT=high ROUTED_STAGE=31_shot_route

.PHONY: shot-pins
shot-%: $(SHOT_SRC)/applied FORCE
	$(MAKE) g160-finish
	$(MAKE) $* $(SHOT_VARS)

# One stage connects the spare cells, routes the touched nets and checks the
# route; no cell is added, moved or resized.
SHOT_START = $(G160_DIR)/flow/final/txseq.odb
SHOT_MAP   = eco/txseq_shot_eco.tcl

$(eval $(call inputs_rule,31_shot_route,$(SHOT_START) $(SHOT_MAP) $(SDC_FILES) $(FLOW_SETUP) flow/shot_eco.tcl))
$(eval $(call inputs_rule,31_shot_route_rc,$(FLOW_DIR)/31_shot_route.def flow/extract.tcl Makefile))

$(FLOW_DIR)/31_shot_route.odb: $(FLOW_DIR)/31_shot_route.inputs
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	SHOT_START=$(SHOT_START) SHOT_MAP=$(SHOT_MAP) $(call run_pnr,flow/shot_eco.tcl,$(LOG_DIR)/31_shot_route)
	$(PYTHON) flow/check_log.py $(LOG_DIR)/31_shot_route.log
	$(PYTHON) flow/shot_changes.py $(G160_DIR)/flow/final/txseq.def $(FLOW_DIR)/31_shot_route.def \
	    --map $(SHOT_MAP) --report $(REPORT_DIR)/shot_changes.txt

# The ECO's routed netlist against the patched RTL. Its cells keep the names
# of the grade's synthesis, whose stages give the hints.
SHOT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_shot.json"))["files"]))')

.PHONY: shot-equiv
shot-equiv: $(SHOT_SRC)/applied
	$(MAKE) shot-finish
	$(call run_equiv,$(SHOT_DIR)/equiv,$(SHOT_DIR)/flow/final/txseq.v,$(realpath $(G160_DIR)/flow/synth)/stages,$(SHOT_RTL_FILES))

# Release 1.3 views are built and checked as the grade's, and its LEF must
# keep release 1.0's pins, pin order and size.
views: shot-own-views shot-pins

shot-pins: $(VIEWS_DIR)/txseq.lef shot-own-views
	$(PYTHON) flow/compare_lef_pins.py $(VIEWS_DIR)/txseq.lef $(SHOT_DIR)/views/txseq.lef

# Used spares and new wires on the grade's layout, for the documents.
picture: doc/txseq_160_shot.png
doc/txseq_160_shot.png: $(SHOT_DIR)/flow/final/txseq.def flow/shot_picture.py flow/spare_picture.py
	$(KLAYOUT_PYTHON) flow/shot_picture.py $< $(SHOT_DIR)/flow/reports/shot_touched_nets.txt $@ $(VIEW_LEFS)
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/shot_picture.py) from the release 1.3 ECO layout"

# The grade's placement is kept, so the floorplan check reads the ECO's
# routed layout, fill and decap aside.
.PHONY: shot-floorplan-check
shot-floorplan-check:
	$(PYTHON) flow/check_floorplan.py --legal --routed --def $(SHOT_DIR)/flow/final/txseq.def

# =============================================================================
# Release 1.4 low-power 140 MHz part
# =============================================================================

# The like-for-like baseline is release 1.3's RTL (make shot-src) synthesized
# at 7.14 ns and laid out by the release 1.4 scripts with spare cells, as make
# lpbase-TARGET under build/lpbase. Release 1.4 itself is release 1.3's
# patched copy with the patches eco/txseq_lp_*.patch applied in order, laid
# out by the same scripts as make lp-TARGET under build/lp.
LP_DIR       ?= build/lp
LP_SRC        = $(LP_DIR)/src
LP_PATCHES    = $(sort $(wildcard eco/txseq_lp_*.patch))
LPBASE_DIR   ?= build/lpbase
LP_CONFIG    ?= signoff/txseq_lp.toml

.PHONY: lp-src
lp-src: $(LP_SRC)/applied
$(LP_SRC)/applied: $(SHOT_SRC)/applied $(LP_PATCHES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	tar cf - -C $(SHOT_SRC) --exclude applied . | tar xf - -C $(LP_SRC)
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

LP_COMMON  = FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
             SIGNOFF_CONFIG=$(LP_CONFIG) SPARE_CELLS=1 SYNTH_EFFORT=high
# The implementation's own levers: tree cells no larger than buf_8 below
# the root, and downsizing after routing. Leaf clusters of 120 um saved
# 0.7 mW more but left clock gates on long leaves with up to 162 ps of
# slew at the typical corner, over the project's 150 ps bar.
LP_LAYOUT  = 'CTS_BUF_LIST=sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8' ROUTED_STAGE=10_power
LP_VARS     = FLOW_DIR=$(LP_DIR)/flow DESIGN_JSON=eco/design_lp.json $(LP_COMMON) $(LP_LAYOUT) \
              VIEWS_DIR=$(LP_DIR)/views CHECK_DIR=$(LP_DIR)/checks
LPBASE_VARS = FLOW_DIR=$(LPBASE_DIR)/flow DESIGN_JSON=eco/design_lpbase.json $(LP_COMMON) \
              VIEWS_DIR=$(LPBASE_DIR)/views CHECK_DIR=$(LPBASE_DIR)/checks

.PHONY: lp-pins
lp-%: $(LP_SRC)/applied FORCE
	$(MAKE) $* $(LP_VARS)

lpbase-%: $(SHOT_SRC)/applied FORCE
	$(MAKE) $* $(LPBASE_VARS)

# Each lever measured alone against the baseline: the implementation's
# levers on release 1.3's RTL, and the RTL patch with the baseline's layout
# settings.
lpimpl-%: $(SHOT_SRC)/applied FORCE
	$(MAKE) $* FLOW_DIR=build/lpimpl/flow DESIGN_JSON=eco/design_lpbase.json $(LP_COMMON) $(LP_LAYOUT)

lprtl-%: $(LP_SRC)/applied FORCE
	$(MAKE) $* FLOW_DIR=build/lprtl/flow DESIGN_JSON=eco/design_lp.json $(LP_COMMON)

# Release 1.4 views are built and checked as the grade's, and its LEF must
# keep release 1.0's pins, pin order and size.
views: lp-own-views lp-pins

lp-pins: $(VIEWS_DIR)/txseq.lef lp-own-views
	$(PYTHON) flow/compare_lef_pins.py $(VIEWS_DIR)/txseq.lef $(LP_DIR)/views/txseq.lef

picture: doc/txseq_lp.png
doc/txseq_lp.png: $(LP_DIR)/flow/final/txseq.def flow/picture.tcl
	FLOW_DIR=$(LP_DIR)/flow PICTURE_STAGE=final/txseq PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(LP_DIR)/flow/logs/picture_final.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the release 1.4 routed layout"

# Feed points of the low-power part's own routed layout.
signoff/txseq_lp_power.toml: $(LP_DIR)/flow/final/txseq.def flow/ir_sources.py
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from release 1.4's final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every 120 um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; $(PYTHON) flow/ir_sources.py $<; } > $@

# Power by unit and kind from a sign-off run of a release 1.4 layout
# (POWER_RUN, its folder under build/signoff, and POWER_FLOW, its layout).
POWER_RUN  ?= build/signoff/txseq_lp
POWER_FLOW ?= $(LP_DIR)/flow
.PHONY: power-table
power-table:
	$(PYTHON) flow/power_table.py $(POWER_RUN) $(POWER_FLOW)/final/txseq.v $(CHECK_LIBERTY) --json $(POWER_RUN)/power_table.json

# The low-power part keeps release 1.0's floorplan rules; the check reads its
# routed layout, fill and decap aside.
.PHONY: lp-floorplan-check
lp-floorplan-check:
	$(PYTHON) flow/check_floorplan.py --legal --routed --def $(LP_DIR)/flow/final/txseq.def

# The sequential equivalence of the low-power RTL and release 1.3's.
include tools/lp_equiv.mk

# =============================================================================
# Release 1.5 compact low-power part
# =============================================================================

# Release 1.4's RTL synthesized again and laid out by the release 1.4
# scripts in the chip's smaller slot, on a floorplan of its own, as make
# compact-TARGET under build/compact. COMPACT_PLAN names the arrangement;
# each candidate is built under a folder of its own (COMPACT_DIR).
COMPACT_PLAN   ?= column
COMPACT_DIR    ?= build/compact
COMPACT_CONFIG ?= signoff/txseq_compact.toml
export COMPACT_PLAN

COMPACT_VARS = FLOW_DIR=$(COMPACT_DIR)/flow DESIGN_JSON=eco/design_lp.json $(LP_COMMON) $(LP_LAYOUT) \
               SIGNOFF_CONFIG=$(COMPACT_CONFIG) VIEWS_DIR=$(COMPACT_DIR)/views CHECK_DIR=$(COMPACT_DIR)/checks \
               FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl FLOORPLAN_LEVEL=compact-$(COMPACT_PLAN) PDN_STRAP_TOP=bus \
               SRAM_CLOCK_AT_PIN=1

compact-%: $(LP_SRC)/applied FORCE
	$(MAKE) $* $(COMPACT_VARS)

# Feed points of the compact part's own routed layout.
signoff/txseq_compact_power.toml: $(COMPACT_DIR)/flow/final/txseq.def flow/ir_sources.py
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from release 1.5's final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every 120 um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; $(PYTHON) flow/ir_sources.py $<; } > $@

# Release 1.5 views are built and checked as release 1.4's, and its LEF must
# fill the slot with release 1.0's pins, each on its edge and in its order.
COMPACT_SLOT = 1716.00 1224.72
views: compact-own-views compact-pins

.PHONY: compact-pins compact-floorplan-check compact-candidates compact-pictures
compact-pins: $(VIEWS_DIR)/txseq.lef compact-own-views
	$(PYTHON) flow/compare_lef_pins.py --slot $(COMPACT_SLOT) $(VIEWS_DIR)/txseq.lef $(COMPACT_DIR)/views/txseq.lef

# The floorplan check and the strip crossings on the routed layout, fill and
# decap aside, with the figures of the chosen arrangement.
compact-floorplan-check:
	$(PYTHON) flow/check_floorplan.py --legal --routed --level compact-$(COMPACT_PLAN) --def $(COMPACT_DIR)/flow/final/txseq.def
	$(PYTHON) flow/strip_crossings.py --ceiling 300 $(COMPACT_DIR)/flow/final/txseq.def

# Each arrangement compared for release 1.5, placed under a folder of its
# own, and its placed cells coloured by unit.
COMPACT_PLANS = rows column

compact-candidates:
	for plan in $(COMPACT_PLANS); do \
	    $(MAKE) compact-route-global COMPACT_PLAN=$$plan COMPACT_DIR=build/compact-$$plan || exit 1; done

picture: compact-pictures doc/txseq_compact.png
compact-pictures: compact-candidates flow/unit_picture.py
	for plan in $(COMPACT_PLANS); do \
	    $(PYTHON) flow/unit_picture.py build/compact-$$plan/flow/7_place_detail.def doc/txseq_compact_$$plan.png \
	        > build/compact-$$plan/flow/reports/units.txt || exit 1; \
	    $(PYTHON) flow/tag_png.py doc/txseq_compact_$$plan.png \
	        "Generated by make picture (flow/unit_picture.py) from the placed layout of the $$plan arrangement"; done

doc/txseq_compact.png: $(COMPACT_DIR)/flow/final/txseq.def flow/picture.tcl
	FLOW_DIR=$(COMPACT_DIR)/flow PICTURE_STAGE=final/txseq PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(COMPACT_DIR)/flow/logs/picture_final.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the release 1.5 routed layout"

# Each check that took release 1.5's figures, seen to fail on a wrong copy of
# its layout: a strip moved into the bus band, the Metal5 straps raised into
# it, a sample stage moved out of it, the rows arrangement's crossings, and
# release 1.0's view against the slot.
COMPACT_FAULTS = $(COMPACT_DIR)/faults
SAMPLE_FLOP    = u_sample.mid_data\[0\]$$_DFF_P_

.PHONY: compact-check-faults
compact-check-faults:
	@mkdir -p $(COMPACT_FAULTS)
	@$(call need,$(COMPACT_DIR)/flow/final/txseq.def,compact-check-faults)
	@$(call need,$(COMPACT_DIR)/flow/final/txseq.v,compact-check-faults)
	@$(call need,build/compact-rows/flow/7_place_detail.def,compact-check-faults)
	@$(call need,$(VIEWS_DIR)/txseq.lef,compact-check-faults)
	$(PYTHON) flow/misplace.py $(COMPACT_DIR)/flow/final/txseq.def $(COMPACT_FAULTS)/strip.def \
	    --move 'u_table.strip\[0\].u_sram.u_macro' 0 120.96
	! $(PYTHON) flow/check_floorplan.py --legal --routed --level compact-$(COMPACT_PLAN) --def $(COMPACT_FAULTS)/strip.def
	$(PYTHON) flow/misplace.py $(COMPACT_DIR)/flow/final/txseq.def $(COMPACT_FAULTS)/straps.def --straps 120
	! $(PYTHON) flow/check_floorplan.py --legal --routed --level compact-$(COMPACT_PLAN) --def $(COMPACT_FAULTS)/straps.def
	! $(PYTHON) flow/check_floorplan.py --legal --routed --level release --def $(COMPACT_DIR)/flow/final/txseq.def
	$(PYTHON) flow/misplace.py $(COMPACT_DIR)/flow/final/txseq.def $(COMPACT_FAULTS)/sample.def \
	    --move '$(SAMPLE_FLOP)' 0 -400
	! $(PYTHON) checks/sample_path.py $(COMPACT_DIR)/flow/final/txseq.v $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	    --def $(COMPACT_FAULTS)/sample.def
	! $(PYTHON) flow/strip_crossings.py --ceiling 300 build/compact-rows/flow/7_place_detail.def
	! $(PYTHON) flow/compare_lef_pins.py --slot $(COMPACT_SLOT) $(VIEWS_DIR)/txseq.lef $(VIEWS_DIR)/txseq.lef
	@echo "compact-check-faults: PASS, every check failed on its wrong input"

# =============================================================================
# Release 1.6 memory self-test on the compact part
# =============================================================================

# Release 1.6 is release 1.4's patched copy with the patches
# eco/txseq_bist_*.patch applied in order, laid out in release 1.5's slot and
# arrangement as make bist-TARGET under build/bist.
BIST_DIR     ?= build/bist
BIST_SRC      = $(BIST_DIR)/src
BIST_PATCHES  = $(sort $(wildcard eco/txseq_bist_*.patch))
BIST_CONFIG  ?= signoff/txseq_bist.toml

.PHONY: bist-src
bist-src: $(BIST_SRC)/applied
$(BIST_SRC)/applied: $(LP_SRC)/applied $(BIST_PATCHES)
	rm -rf $(BIST_SRC) && mkdir -p $(BIST_SRC)
	tar cf - -C $(LP_SRC) --exclude applied . | tar xf - -C $(BIST_SRC)
	for patch in $(BIST_PATCHES); do patch -s -p1 -d $(BIST_SRC) < $$patch || exit 1; done
	touch $@

BIST_VARS = FLOW_DIR=$(BIST_DIR)/flow DESIGN_JSON=eco/design_bist.json $(LP_COMMON) $(LP_LAYOUT) \
            SIGNOFF_CONFIG=$(BIST_CONFIG) VIEWS_DIR=$(BIST_DIR)/views CHECK_DIR=$(BIST_DIR)/checks \
            FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl FLOORPLAN_LEVEL=bist-$(COMPACT_PLAN) PDN_STRAP_TOP=bus \
            SRAM_CLOCK_AT_PIN=1 PORT_BUFFERS_KEPT=1

bist-%: $(BIST_SRC)/applied FORCE
	$(MAKE) $* $(BIST_VARS)

# Feed points of the self-test part's own routed layout.
signoff/txseq_bist_power.toml: $(BIST_DIR)/flow/final/txseq.def flow/ir_sources.py
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from release 1.6's final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every 120 um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; $(PYTHON) flow/ir_sources.py $<; } > $@

# Release 1.6 views are built and checked as release 1.5's. Its LEF must
# fill the slot with release 1.0's pins in their order, and its pins must be
# release 1.5's, shape for shape.
views: bist-own-views bist-pins

.PHONY: bist-pins bist-floorplan-check
bist-pins: $(VIEWS_DIR)/txseq.lef compact-own-views bist-own-views
	$(PYTHON) flow/compare_lef_pins.py --slot $(COMPACT_SLOT) $(VIEWS_DIR)/txseq.lef $(BIST_DIR)/views/txseq.lef
	$(PYTHON) flow/compare_lef_pins.py $(COMPACT_DIR)/views/txseq.lef $(BIST_DIR)/views/txseq.lef

# The floorplan check and the strip crossings on the routed layout, with
# this level's figures.
bist-floorplan-check:
	$(PYTHON) flow/check_floorplan.py --legal --routed --level bist-$(COMPACT_PLAN) --def $(BIST_DIR)/flow/final/txseq.def
	$(PYTHON) flow/strip_crossings.py --ceiling 300 $(BIST_DIR)/flow/final/txseq.def

picture: doc/txseq_bist.png
doc/txseq_bist.png: $(BIST_DIR)/flow/final/txseq.def flow/picture.tcl
	FLOW_DIR=$(BIST_DIR)/flow PICTURE_STAGE=final/txseq PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BIST_DIR)/flow/logs/picture_final.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the release 1.6 routed layout"

# The self-test RTL against release 1.4: the proof from reset inside the
# APB guard, and the lock-step run over release 1.4's bench.
include tools/bist_equiv.mk

# Placed cells of release 1.6 by unit, the self-test's controller and
# collars among them.
picture: doc/txseq_bist_units.png
doc/txseq_bist_units.png: $(BIST_DIR)/flow/7_place_detail.def flow/unit_picture.py flow/power_table.py
	$(PYTHON) flow/unit_picture.py $< $@ > $(BIST_DIR)/flow/reports/units.txt
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/unit_picture.py) from the placed layout of release 1.6"

# =============================================================================
# Release 1.7 double-buffered table part
# =============================================================================

# Release 1.7 is release 1.6's patched copy with the patches
# eco/txseq_dbuf_*.patch applied in order (model, RTL, bench), built under
# build/dbuf. DBUF_PLAN names the arrangement; each candidate is laid out
# under a folder of its own (DBUF_DIR) from the netlist of build/dbuf.
DBUF_DIR     ?= build/dbuf
DBUF_SRC      = build/dbuf/src
DBUF_PATCHES  = $(sort $(wildcard eco/txseq_dbuf_*.patch))
DBUF_CONFIG  ?= signoff/txseq_dbuf.toml
DBUF_PLAN    ?= pairs
DBUF_NETLIST ?=
export DBUF_PLAN

.PHONY: dbuf-src
dbuf-src: $(DBUF_SRC)/applied
$(DBUF_SRC)/applied: $(BIST_SRC)/applied $(DBUF_PATCHES)
	rm -rf $(DBUF_SRC) && mkdir -p $(DBUF_SRC)
	tar cf - -C $(BIST_SRC) --exclude applied . | tar xf - -C $(DBUF_SRC)
	for patch in $(DBUF_PATCHES); do patch -s -p1 -d $(DBUF_SRC) < $$patch || exit 1; done
	touch $@

DBUF_VARS = FLOW_DIR=$(DBUF_DIR)/flow DESIGN_JSON=eco/design_dbuf.json $(LP_COMMON) $(LP_LAYOUT) \
            SIGNOFF_CONFIG=$(DBUF_CONFIG) VIEWS_DIR=$(DBUF_DIR)/views CHECK_DIR=$(DBUF_DIR)/checks \
            FLOORPLAN_SCRIPT=flow/floorplan_dbuf.tcl FLOORPLAN_LEVEL=dbuf-$(DBUF_PLAN) PDN_STRAP_TOP=bus \
            SRAM_CLOCK_AT_PIN=1 PORT_BUFFERS_KEPT=1 SCAN_PORT_CELLS_KEPT=1 \
            REPAIR_AFTER_RECOVERY=1 SRAM_2P=1

# With DBUF_NETLIST a candidate takes that synthesis as it stands.
dbuf-%: $(DBUF_SRC)/applied FORCE
	$(MAKE) $* $(DBUF_VARS) $(if $(DBUF_NETLIST),SYNTH_DIR=$(DBUF_NETLIST) -o $(DBUF_NETLIST)/txseq.v)

# Feed points of the level's own routed layout.
signoff/txseq_dbuf_power.toml: $(DBUF_DIR)/flow/final/txseq.def flow/ir_sources.py
	{ echo "# -----------------------------------------------------------------------------"; \
	  echo "# $(@F)  Supply feed points, generated by flow/ir_sources.py"; \
	  echo "# -----------------------------------------------------------------------------"; \
	  echo "# Generated by 'make $@' from release 1.7's final DEF; do not edit."; \
	  echo "# The chip's TopMetal2 VDD and VSS straps are assumed every 120 um,"; \
	  echo "# crossing the block's TopMetal1 supply pins."; \
	  echo; $(PYTHON) flow/ir_sources.py $<; } > $@

# Release 1.7 views are built and checked as release 1.6's. Its LEF has
# the level's own outline and release 1.0's pin names, edges and order.
DBUF_OUTLINE = 2302.08 1655.64
views: dbuf-own-views dbuf-pins

.PHONY: dbuf-pins dbuf-views
dbuf-pins: $(VIEWS_DIR)/txseq.lef dbuf-own-views
	$(PYTHON) flow/compare_lef_pins.py --slot $(DBUF_OUTLINE) $(VIEWS_DIR)/txseq.lef $(DBUF_DIR)/views/txseq.lef

# The same views and check from the routed layouts as they stand. Every
# stage hashes this Makefile, so after any edit of it dbuf-own-views would
# lay the level out again. The chains are cut at the finish stage's inputs
# instead, and a newer final layout still renews every view.
dbuf-views: $(DBUF_SRC)/applied
	$(MAKE) own-views $(DBUF_VARS) -o $(DBUF_DIR)/flow/11_finish.inputs
	$(MAKE) dbuf-pins -o dbuf-own-views -o $(FLOW_DIR)/11_finish.inputs

# The floorplan check and the strip crossings on the routed layout, with
# the chosen arrangement's figures. Eight strips stand in four rows, and
# each row leaves 733 um of the die's width beside its two strips: Metal2
# and Metal4 give 1,527 tracks each there, the flow's derating leaves 1,832
# and 80% of these is the ceiling.
DBUF_CEILING = 1465

.PHONY: dbuf-floorplan-check dbuf-candidates dbuf-pictures
dbuf-floorplan-check:
	$(PYTHON) flow/check_floorplan.py --legal --routed --level dbuf-$(DBUF_PLAN) --def $(DBUF_DIR)/flow/final/txseq.def
	$(PYTHON) flow/strip_crossings.py --ceiling $(DBUF_CEILING) $(DBUF_DIR)/flow/final/txseq.def

# Each arrangement laid out to global route from the one netlist, two side
# by side with four threads each.
DBUF_PLANS = pairs rows

dbuf-candidates: $(DBUF_SRC)/applied
	$(MAKE) dbuf-synth
	status=0; pids=""; \
	for plan in $(DBUF_PLANS); do mkdir -p build/dbuf-$$plan; \
	    $(MAKE) dbuf-route-global DBUF_PLAN=$$plan DBUF_DIR=build/dbuf-$$plan DBUF_NETLIST=$(DBUF_DIR)/flow/synth \
	        THREADS=4 > build/dbuf-$$plan/candidate.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for plan in $(DBUF_PLANS); do tail -n 3 build/dbuf-$$plan/candidate.log; \
	    $(PYTHON) flow/check_floorplan.py --legal --level dbuf-$$plan --def build/dbuf-$$plan/flow/7_place_detail.def || status=1; \
	    $(PYTHON) flow/strip_crossings.py --ceiling $(DBUF_CEILING) build/dbuf-$$plan/flow/7_place_detail.def || status=1; done; \
	exit $$status

# Each candidate's figures at placement and global route: setup slack by
# unit, the heat map of a second global route, the power estimate with
# release 1.6's sign-off activity given to both banks, and the placed cells
# by unit.
DBUF_ACTIVITY ?= build/signoff/txseq_bist/activity/activity.tcl

.PHONY: dbuf-plan-figures
dbuf-plan-figures:
	@$(call need,$(DBUF_ACTIVITY),dbuf-plan-figures)
	$(PYTHON) flow/bank_activity.py $(DBUF_ACTIVITY) $(DBUF_DIR)/activity_banks.tcl
	for plan in $(DBUF_PLANS); do flow=build/dbuf-$$plan/flow; \
	    for stage in 7_place_detail 9_route_global; do \
	        FLOW_DIR=$$flow REPORT_DIR=$$flow/reports SRAM_2P=1 PATHS_STAGE=$$stage \
	            $(call run_pnr,flow/paths_by_unit.tcl,$$flow/logs/paths_$$stage) || exit 1; \
	        $(PYTHON) flow/paths_by_unit.py $$flow/reports/$${stage}_endpoints.tsv > $$flow/reports/$${stage}_units.txt || exit 1; done; \
	    FLOW_DIR=$$flow REPORT_DIR=$$flow/reports SRAM_2P=1 POWER_STAGE=9_route_global \
	        POWER_ACTIVITY=$(DBUF_DIR)/activity_banks.tcl \
	        $(call run_pnr,flow/power_estimate.tcl,$$flow/logs/power_9_route_global) || exit 1; \
	    CONGESTION_DEF=$$flow/9_route_global.def CONGESTION_OUT=$$flow/reports/congestion SRAM_2P=1 QT_QPA_PLATFORM=offscreen \
	        openroad -gui -exit -no_splash -threads $(THREADS) flow/congestion_map.tcl > $$flow/logs/congestion.log 2>&1 || exit 1; \
	    $(PYTHON) flow/congestion_map.py $$flow/reports/congestion.csv $$flow/9_route_global.def \
	        $$flow/reports/congestion.png > $$flow/reports/congestion.txt || exit 1; \
	    $(PYTHON) flow/unit_picture.py $$flow/7_place_detail.def $$flow/reports/units.png > $$flow/reports/units.txt || exit 1; \
	    echo "== $$plan"; cat $$flow/reports/7_place_detail_units.txt $$flow/reports/9_route_global_units.txt \
	        $$flow/reports/congestion.txt; grep -E "^Total|wirelength" $$flow/logs/power_9_route_global.log $$flow/logs/congestion.log; \
	done

# Each check that took release 1.7's figures, seen to fail on a wrong copy
# of a candidate's placement: a bank 1 strip moved off its index's x, the
# pairs figures on the rows placement, release 1.6's figures on the pairs
# placement, and the rows placement against release 1.5's ceiling of 300.
DBUF_FAULTS = $(DBUF_DIR)/faults
DBUF_STRIP  = u_table.bank\[1\].strip\[0\].u_sram.u_macro

.PHONY: dbuf-check-faults
dbuf-check-faults:
	@mkdir -p $(DBUF_FAULTS)
	@$(call need,build/dbuf-pairs/flow/7_place_detail.def,dbuf-check-faults)
	@$(call need,build/dbuf-rows/flow/7_place_detail.def,dbuf-check-faults)
	$(PYTHON) flow/misplace.py build/dbuf-pairs/flow/7_place_detail.def $(DBUF_FAULTS)/strip.def \
	    --move '$(DBUF_STRIP)' 19.2 0
	! $(PYTHON) flow/check_floorplan.py --legal --level dbuf-pairs --def $(DBUF_FAULTS)/strip.def
	! $(PYTHON) flow/check_floorplan.py --legal --level dbuf-pairs --def build/dbuf-rows/flow/7_place_detail.def
	! $(PYTHON) flow/check_floorplan.py --legal --level bist-column --def build/dbuf-pairs/flow/7_place_detail.def
	! $(PYTHON) flow/strip_crossings.py --ceiling 300 build/dbuf-rows/flow/7_place_detail.def
	@echo "dbuf-check-faults: PASS, every check failed on its wrong input"

picture: doc/txseq_dbuf.png
doc/txseq_dbuf.png: $(DBUF_DIR)/flow/final/txseq.def flow/picture.tcl
	FLOW_DIR=$(DBUF_DIR)/flow PICTURE_STAGE=final/txseq PICTURE=$@ PICTURE_WIDTH=600 SRAM_2P=1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(DBUF_DIR)/flow/logs/picture_final.log 2>&1
	$(PYTHON) flow/tag_png.py $@ "Generated by make picture (flow/picture.tcl) from the release 1.7 routed layout"

picture: dbuf-pictures
dbuf-pictures: dbuf-candidates flow/unit_picture.py
	for plan in $(DBUF_PLANS); do \
	    $(PYTHON) flow/unit_picture.py build/dbuf-$$plan/flow/7_place_detail.def doc/txseq_dbuf_$$plan.png \
	        > build/dbuf-$$plan/flow/reports/units.txt || exit 1; \
	    $(PYTHON) flow/tag_png.py doc/txseq_dbuf_$$plan.png \
	        "Generated by make picture (flow/unit_picture.py) from the placed layout of the $$plan arrangement"; done
