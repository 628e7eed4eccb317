=====================
TXSEQ Design Review
=====================


1 Findings
==========

The architecture of TXSEQ was worked through in concrete cases, step by step,
to find faults that could be shown with a failing case. The first round
covered the plan before design work began (items R1 to R8). The second
covered the revised plan, with its finer number formats and its new load
schedule (items S1 to S4). Every fix listed below is part of the TXSEQ Specification and the
TXSEQ Interface Specification.

The findings are listed below with their severity, the fix and the test or
run that covers each one.

====  ================================================================  ========  =======================================================  =================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  =================================
R1    With four strips and ``COUPLANT_ENGINES`` = 3, fixed              serious   The engines rotate over the strips, so at most one       engine-count runs
      strip ownership gives one engine two strips and                             write reaches a strip in a cycle. The rotation first
      2 x 16 x 64 = 2,048 writes. A column then takes about                       used 64-cycle slots, later replaced by phases of
      2,080 cycles against 4,100 / 3 = 1,367.                                     8 cycles (S4).
R2    A write to 0x010 has reached the core's second                    serious   The held registers have no reset and load only when a    bench runs ``+test=reset_sweep_core``,
      synchronizer stage when ``presetn`` falls 0.2 ns before                     request starts. The core copies them once, on the        ``+test=reset_sweep_apb`` and
      the core samples the held address. If the held                              synchronized request. The bridge answers with            ``+test=reset_traffic``
      registers are reset, their bits clear one by one and the                    ``apb_pslverr`` while the core-in-reset flag is set.
      core can write 0x000. In the mirror case a core reset clears the
      read data after the acknowledge has left, and a read
      returns 0 without ``apb_pslverr``.
R3    ``apb_pwdata[0]``, with 9.0 ns of input delay into a              serious   The APB inputs are captured in ``pclk`` registers, and   sign-off crossings and slack
      ``clk`` register under a 7.14 ns bound, arrives at about                    ``apb_prdata`` comes from a ``pclk`` register loaded on  checks
      9.3 ns against 6.8 ns required, a slack of about                            the synchronized acknowledge. Only register-to-register
      -2.5 ns. Read data to ``apb_prdata`` with 9.0 ns of                         paths cross.
      output delay starts at -1.86 ns.
R4    256 points are stored, ``WIN_BASE`` = 96, eight rows a            serious   ``srf_ready`` is 0 and configuration writes are refused  bench run ``+test=midframe``
      column. During row 0 a 40-point stream is accepted and                      with ``apb_pslverr`` while a frame runs. One frame uses
      the count becomes 40. Row 1 masks all 64 candidates,                        one surface and one configuration.
      and a flat law of zero delays goes out with no error.
R5    In Hadamard mode the drain of shot 5 is held by                   minor     ``law_ready`` is 1 only while a complete law waits and   bench run ``+test=trigger``
      ``pul_ready`` = 0 while the bank is still complete, so                      the drain is idle. A trigger while it is 0 is ignored
      ``law_ready`` is 1. A trigger 20 cycles into the drain is                   and sets ``STATUS.trigger_error``.
      lost without a flag or restarts the drain mid-law
      without ``last``.
R6    Valid 1 with data A is followed by valid 0 with data B.           minor     ``smp_out_valid`` equals ``smp_in_valid`` two cycles     the sample-bus monitor in every
      The rule that the output equals the input two cycles                        earlier, and ``smp_out_data`` changes only on a valid    bench run, and bench run
      earlier asks for B, while valid-enabled data registers                      transfer. Valid registers are reset and data registers   ``+test=reset_traffic``
      give A. Samples inside the pipe at a core reset were                        are not, and the loss at a core reset is stated.
      dropped with no rule stated.
R7    The data flow gave strip k lanes 4k to 4k + 3, while the          minor     Strip k feeds lanes 4k to 4k + 3. Strips 0 and 1 are     bench run ``+test=workload``
      floorplan put lanes 0 to 7 on T0 and T2. Wired from the                     placed at T0 and T2 (west half), strips 2 and 3 at T1    (bit-exact laws), floorplan
      floorplan, lane 5 would add candidate 41's couplant time                    and T3 (east half).                                      check in CI
      to row entry 37 in beat 2.
R8    With two engines the load is 2,048 writes plus about              minor     The engines start issuing during the previous column's   bench run ``+test=workload``
      30 cycles of engine latency, about 2,078 cycles against                     last compare, so the first table write follows the last  (``column_cycles``), engine-count
      the planned 2,050.                                                          table read. The first column of a frame still carries    runs
                                                                                  the latency, within the limit of 4,200 engine-cycles.
S1    An element pitch of 0.6 mm is 38.4 units of 1/64 mm.              serious   The geometry registers hold 24 bits at 1/16384 mm, and   bench run ``+test=workload``
      Held as 38 units with whole-unit steps, element 63 lies                     each position is rounded once to 1/256 mm after the      (0.6 mm pitch), and
      0.39 mm off, about 91 ns of path in water at a steering                     element or focal index has been applied.                 ``model/error_budget.py``
      angle of 20 degrees, against a budget of 12.5 ns.
S2    A focal start is accepted while a 200-point surface is            serious   A focal start is refused from the acceptance of a        bench run ``+test=focal`` 
      streaming in, 30 points after its first. The first                          surface's first point to the acceptance of its
      point has already invalidated the old surface, so the                       ``srf_last`` point. When a first point and a start meet
      frame works on 30 points with most candidates masked,                       in one cycle, the point is accepted and the start
      and its laws go out with no error.                                          refused.
S3    A focal law is still buffered when its frame ends.                serious   Each bank records the mode when it is opened, and the    bench run ``+test=midframe``
      ``MODE`` is then written to Hadamard and the trigger                        drain forms the delays from the bank's own maximum or
      comes. A drain that reads ``MODE`` would send the law                       minimum and mode.
      as 64 shots with Hadamard polarities and delays taken
      from the minimum.
S4    With three engines the 64 candidates need 22 slots of             serious   Time is cut into phases of 8 cycles, and in phase q      engine-count runs
      64 cycles, 1,408 cycles or 4,224 engine-cycles before                       engine i works queue (q + i) mod 4. A load takes 1,368
      any latency, over the limit of 4,200.                                       cycles, or 4,188 engine-cycles with a latency of
                                                                                  28 cycles.
====  ================================================================  ========  =======================================================  =================================


2 Release 1.1: element mask
===========================

The change request for the element mask was worked through against the
released design before its specification was written (items E1 to E3). The
specification of the change was then read against the rest of the
specification and the release 1.0 RTL (items M1 to M6). The findings are
listed below.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
E1    A Hadamard frame of four virtual sources ends with laws 2 and 3   major     The rule is per law. Each bank copies both mask          bench runs ``+test=mask_buffer`` and
      still buffered (128 shots), and a mask write to element 5 is                registers when it is opened, mask writes are refused     ``+test=mask_registers`` (1.1 bench)
      accepted. With a mask copied at each shot it applies from shot              while a frame runs, and a write after busy falls
      32 of law 2, so decoding law 2 gives element 5 half its                     applies to the next frame only.
      amplitude and leaks half into element 37. Moving the mask from
      element 31 to 32 takes two writes about 17 cycles apart, and a
      trigger between them fires element 32 with the new low and old
      high half.
E2    The release ECO stage resizes cells and legalizes them unlocked   major     Every release cell is locked and not to be touched       ECO sign-off: frozen placement and goals
      (29 resized in run 007). The mask select adds loads on low                  before any repair. The change is stated against release  on cells added, moved, removed and
      element-index bits, so repair upsizes and moves release cells.              nets and only adds cells. Steps run as place, clock,     resized
      Cones taken whole from a fresh synthesis replace release cells,             scan, route, extract, repair, reroute, extract, time.
      and repair after the final extraction leaves its buffers
      unrouted.
E3    Release chains hold 892 and 891 flops. New flops stitched by      minor     Each clk chain takes 24 new flops (916 and 915), as      scan-shift check on the ECO netlist in
      position would lengthen one or two middle chains by 60 or more,             stated in the specification with the reason. make        make signoff
      about 7% more shift time. The own checks read only the release              signoff runs the own checks and the engine-count runs
      layout.                                                                     on both layouts.
M1    The new flops lie beside the register file and the law drain, in  major     The specification states the group-to-chain rule, the    the ECO's scan stage stops on a spread
      chains 2 to 5 only. Taken into the nearest chains, one chain                long scan links (detours up to 1,040 um) and the         above one flop, and the scan-shift check
      grows to about 1,020 flops (14% more shift time). Taken evenly,             lengths, and keeps the balance for shift time.           on the ECO netlist
      four groups need scan links of 205 to 836 um that the plan did
      not mention.
M2    The mask is set to element 0 for a two-law Hadamard frame, then   minor     The rule now reads that a law whose frame started with   bench run ``+test=mask_buffer``
      written to 0 after busy falls. Both registers read 0, yet all               both registers at 0 is sent as in release 1.0.
      128 shots still disable element 0, against the sentence that a
      zero mask gives the 1.0 stream.
M3    The text took only the shot's maximum over all elements. A        minor     The law's maximum and minimum are both taken over all    bench run ``+test=mask_frames`` (all 64
      Hadamard delay uses the law's minimum, and a model could take it            64 elements, masked ones included.                       masked in Hadamard mode, bit-exact)
      over the fired elements alone and shift every delay.
M4    Specification sections 2.1 to 2.3 still said every element is     minor     Sections 2.1 to 2.3 name the mask. Release 1.0 figures   documents, ECO run record
      enabled, and the flop, gate and chain figures were those of                 are marked as such, and the release 1.1 figures come
      release 1.0.                                                                from the ECO layout.
M5    The SoC masks a shorted element, then a core reset alone clears   minor     The interface specification states that a core reset     bench run ``+test=mask_registers``
      the registers. The next accepted frame start fires the element.             clears the mask, which must be written again before the  (reset value and first write after each
                                                                                  next frame start.                                        reset)
M6    The release bench checks CAP version 0x01 and 0x040 as unmapped,  minor     A patched bench and model stand in ``eco/`` beside the   the twelve runs of the 1.1 bench in the
      so it fails on the patched RTL, and nothing checks the new                  RTL patch.                                               ECO sign-off
      registers.
====  ================================================================  ========  =======================================================  ========================================


3 Release 1.2: 160 MHz speed grade
==================================

The findings below concern the plan of the 160 MHz grade, read against the
release 1.0 and 1.1 figures.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
G1    At a ``clk`` period of 6.25 ns, 16 ``clk`` periods equal 5        major     The bench sweeps the ``pclk`` period up from its         ``make -f tools/sim.mk periods`` on both
      ``pclk`` periods, so ``pclk`` edges fall at five ``clk`` phases             constraint and back, chooses the idle cycles before      benches, 6.0 to 7.2 ns, seeds 1 to 5,
      only, and for some seeds on ``clk`` edges. ``+test=apb`` failed             each isolated access so that it or the access behind it  and 6.25 ns in CI; the locked bench
      at seeds 1 to 5 with back-to-back and one-idle accesses in 4 of             lands in a bin not yet seen, and keeps the edges of      passed 16 of 16 runs at 6.25 ns in the
      7 phase bins. At 6.248, 6.23 and 6.2 ns these accesses still                both clocks and resets apart, with a check that fails a  grade's sign-off (run 013) and in the
      missed a bin, because with a fixed ``pclk`` period an access                run when two come closer (TXSEQ Specification, Section   release run (run 014)
      after a completion starts a fixed number of ``pclk`` periods                10.3). No check was loosened, and the RTL is unchanged.
      after the previous request.
G2    The plan gave ``pul_ready`` about 2.1 ns inside the block, the    major     The plan's table gives each group's slack at 6.25 ns     groups of run 013 at each stage and on
      period less 3.9 ns and 0.21 ns. Taken from release 1.0's path               before changes, with targets for ``pul_ready`` (1.48 ns  the final layout (``make g160-groups``),
      (3.9 ns from a late mean clock of 1.744 ns, 1.617 ns inside,                inside the block) and the surface stream. The            every group above +0.31 ns after finish,
      capture clock early at 1.525 ns, 0.343 ns of setup and                      specification gives the room of each port group (TXSEQ   and the grade's sign-off timing, setup
      pessimism), the room is 1.578 ns and the slack -0.039 ns. Every             Specification, Section 12.3). Synthesis at 6.25 ns       +0.336 ns (run 013)
      setup path loses 0.89 ns, which puts the surface stream at                  sizes the cones.
      +0.076 ns and the 1.1 mask select at -0.311 ns before any
      change.
G3    The constraints give the scan ports a quarter of the ``clk``      minor     ``signoff/txseq_160.toml`` states 1.5625 ns, which the   sdc and slack checks of the grade's
      period, 1.5625 ns at 6.25 ns, while the release configurations              constraints compute as a quarter of the period. The      whole sign-off (run 013) and the port
      state 1.785 ns. Copied into the grade's configuration, that                 integration notes' port table follows with the grade's   table of the integration notes, Section
      entry fails the SDC check on ``scan_in[7:0]`` and                           views.                                                   15.3
      ``scan_out[7:0]``.
====  ================================================================  ========  =======================================================  ========================================


4 Release 1.3: shot index
=========================

The findings below concern the plan of release 1.3, the shot index as a
change in metal on the grade, read against the grade's RTL, spare cells,
clock tree, the release 1.1 ECO stages and the locked bench.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
M1    The plan named two forms for the index. Carrying it with each     major     A trigger is taken only with the drain idle, so the      release 1.3 bench (modes: stalls at
      word needs 24 flops and about 40 multiplexers against about 8               queue never holds words of two shots. A six-bit copy of  every shot end of a Hadamard and a full-
      spare flops and 4 multiplexers beside the law buffer. Counting              the shot counter loads while the drain is idle and       matrix frame and from focal laws into a
      at the port must clear at the end of a law, when the drain's                holds through the shot (TXSEQ Specification, Section     Hadamard frame; reset_traffic: core
      bank has already moved on, so after a focal law the Hadamard                13.2).                                                   reset in shot 37), every word compared
      shots come out one too high, and it adds logic to the pul_ready                                                                      with k; the naive wiring fails 6 of the
                                                                                                                                           12 runs and the two runs of the new
                                                                                                                                           parts alone (make -f tools/sim.mk
                                                                                                                                           shot-fault, and the sign-off fault
                                                                                                                                           naive_shot_index, run 015)
M2    The spare flops were to take the clock net of the registers       major     The flops hang on a spare buffer as a new leaf of the    own clock-tree and clock-slew checks
      beside them, the drain's gated clock, which has no edge while               free clk tree, tapped from the level-9 net               (new leaf 162 ps slow, 104 ps typical,
      the drain is idle, when the copy must load. The tree's leaves               clknet_9_5__f_clk (7 loads before, 8 after); reset and   66 ps fast), sign-off electrical, clocks
      drive eight sinks, so six more sinks on one leaf break the                  scan enable come from nearby tree nets with room.        and slack at every corner, hold +0.095
      fanout limit.                                                                                                                        ns (run 015)
M3    The release 1.1 ECO stages remove fillers, repair design and      major     One stage (flow/shot_eco.tcl) connects the spares,       frozen check with ports, pins, pin
      hold, legalize and refill, which adds, resizes and moves cells              routes the touched nets incrementally and checks the     order, outline, placement and base
      and breaks base layers.                                                     route, with no repair, legalization or filler step; a    layers kept, goals of 0 cells added,
                                                                                  miss would be fixed by choosing other spares.            removed, moved and resized (run 015);
                                                                                                                                           flow/shot_changes.py in the stage
M4    The locked bench reports any word with bits [31:25] set and the   major     Release 1.3 has its own bench and model patches after    bench, gatesim, coverage and mutants of
      release 1.1 bench patch expects CAP = 0x0210_4002. The plan also            the release 1.1 ones (eco/txseq_shot_tb.patch,           txseq_160_shot (run 015); all runs at
      said the registers do not change while changing CAP.                        eco/txseq_shot_model.patch), written from the            6.0 to 7.2 ns (make bench-periods)
                                                                                  specification apart from the RTL patch; the interface
                                                                                  specification gains the field and names the other
                                                                                  registers.
M5    CAP bit 24 has no select of its own in the read path, and a flop  minor     Named pins of existing cells move to new nets, each      run 015 list of moved pins, own scan-
      stitched into a chain moves an existing scan input, so only                 listed with its reason in the run record; the CAP term   chain check (chains of 916 and 917,
      spare cells gaining connections was not enough; six flops in one            is the NOR of two existing decode nets; one new flop     within one flop, seen to fail at 918)
      chain would break the spread of one flop.                                   goes into each of chains 2 to 7.                         and scan shift through the nine chains
====  ================================================================  ========  =======================================================  ========================================


5 Release 1.4: low-power part
=============================

The findings below concern the plan of release 1.4, the low-power 140 MHz
part, read against release 1.3's RTL and patches, the locked bench and its
workload case, the power and clock sections of the integration notes, runs
010 and 016, the sign-off configurations and the clock-tree script.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
L1    The plan proposed gating the engines between loads, the row       major     The levers left are those that the baseline's power      run 017 (baseline table by unit and
      file, lanes, compare tree, configuration registers and SRAM                 table shows: common gates above the row-file,            kind, lever estimates of 11.2 mW, floor
      pins, which release 1.0 already does with 111 gates (135 in                 register-file and lane families, the slowness lines      about 32 mW) and run 018 (each lever
      release 1.1). The 7.1 mW asked for cannot come from those.                  and other constant-data registers in working engines,    measured on a layout against it)
                                                                                  the free-running held registers, the tree's build and
                                                                                  downsizing after routing (TXSEQ Specification, Section
                                                                                  14.2 and 14.4).
L2    A lane sum loads 0x1FFFF on a beat past the stored count, so a    major     Every new enable stops only registers whose next value   RTL assertions checked in every bench
      gate that stops it there would keep the previous value, and an              equals their present value, with an RTL assertion        run (sign-off bench and gate-level runs,
      assertion that stopped registers hold would fire in the focal               where the enable is not the release 1.3 load condition   Poppy four-state, make bench-periods),
      run. Holding SRAM pin registers fails the same way.                         itself; operand isolation and SRAM pin holding are left  and the mutants of run 018
                                                                                  out (TXSEQ Specification, Section 14.3).
L3    The equivalence job boxes the SRAMs and compares their pins, so   major     SRAM pins stay cycle for cycle those of release 1.3 and  make lp-rtl-equiv (no answer after
      a change that drops a strip read or holds an address gives a                are paired like ports. The sequential proof gave no      1,211 s in run 019, open, README),
      definite "not equivalent", not "no answer".                                 answer, so the lock-step simulation of every bench run   make -f tools/sim.mk lockstep LP=1
                                                                                  compares every output port and SRAM input in every       (12 runs, no difference; seen to fail on
                                                                                  cycle.                                                   a held surface address), run 018
L4    The goal and the unit table were taken from release 1.1's         minor     Release 1.3's RTL is laid out at 7.14 ns by the release  run 017 (baseline 48.40 mW at the
      layout, an ECO without the shot index, and release 1.3 was                  1.4 scripts with spare cells and signed off under the    workload, 20.38 mW over the modes run)
      measured only at 6.25 ns; no release had a power figure for the             txseq_lp limits; its workload and modes power are the
      Hadamard and full-matrix modes.                                             references.
====  ================================================================  ========  =======================================================  ========================================


6 Release 1.5: compact part
===========================

The findings below concern the plan of release 1.5, the compact low-power
part in the chip's smaller slot, read against release 1.0's floorplan
script and figures, the floorplan check, the supply-grid script, the strip
crossing script and the sign-off limits of release 1.4.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
C1    Two strips side by side leave 147 um of each strip row for every  major     A ceiling of 300 nets past each strip row, counted on    run 021 (crossings of each arrangement
      north-to-south net, against 343 um in release 1.0, and the                  every row of each arrangement's own placement with       at placement, gcell edges over the
      crossing script counted only the south row on release 1.4's                 clock, resets, scan enable and scan links; the column    derated capacity at global route),
      placement.                                                                  arrangement holds the engines, registers and sequencer   make compact-floorplan-check on the
                                                                                  beside the channels' mouths, so no strip row is passed   routed layout (``flow/strip_crossings.py
                                                                                  by more than 209 nets (TXSEQ Specification, Sections     --ceiling 300``), run 022
                                                                                  15.2 and 15.3).
C2    The sample-bus pins, two strip rows and the channel take 893 of   major     The height is budgeted before arrangements are           TXSEQ Specification, Section 15.2
      the 1,194 um core in release 1.0's arrangement, and the south               compared; the bus pins close to 0.84 um, and the         (height tables), run 021 (placed
      band of about 300 um does not hold the engines.                             column arrangement puts the engines in an 862 um wide    density and congestion of both
                                                                                  east part beside the strips.                             arrangements, their placed pictures)
C3    The floorplan check and the supply-grid script held release       major     The floorplan check takes each level's figures, the      make compact-check-faults (each changed
      1.0's figures (utilization 0.43 to 0.52, centre gap 100 um,                 supply grid stops its Metal5 straps 20 um under each     check fails on a wrong layout), the
      channel north of centre, straps to 917 um), which would fail                level's lowest bus pin, and the sample path holds both   floorplan check on the placed and routed
      release 1.5 or put straps inside its bus band.                              stages to the bus band; releases 1.0 to 1.4 keep their   layouts of run 022, DEF checksums of
                                                                                  figures (TXSEQ Specification, Section 15.5).             releases 1.0 to 1.4 in run 022
C4    The limit held die area only at most 2,104,000 um2, which a       major     The slot is fixed from the start; the limits hold the    sign-off's die_area_um2 goal (run 022),
      taller die of another shape passes, and a later shrink would                area between 2,101,000 and 2,102,200 um2, the floorplan  the floorplan check's die width and
      move every pin after the chip has planned its routes.                       check holds width and height, and the view's LEF is      height, make compact-pins (LEF size
                                                                                  held to the slot and to release 1.0's pin order.         and pin order)
====  ================================================================  ========  =======================================================  ========================================


7 Release 1.6: memory self-test
===============================

The findings below concern the plan of release 1.6, the memory self-test
on the compact part, read against the kit's LEF, Liberty, behavioural
model and datasheet of both SRAM macros, release 1.4's RTL and patches,
release 1.5's tree and floorplan scripts and the locked bench.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
B1    A capture register loads only under its gate enable, which        major     The test drives the functional pin registers, so the     the fault-free self-test of the bench's
      follows the functional ``REN`` (the law buffer's only while a               strips' capture gates and the surface store's point      mask_registers run (every macro passes,
      shot drains, on bits 16 to 0), so a read through the test port              gate follow the selected ``REN``, and the law buffer's   run 023), the extended held-register
      would be reported as a failure and would also break release                 drain gate gains a test term. The law buffer is tested   assertions in all twelve runs, power at
      1.4's held-point assertion. Comparators on those registers would            on bits 16 to 0, and the comparators see the capture     the workload (run 023)
      switch on 256 of every 320 workload cycles.                                 registers only in the cycle of a test read (TXSEQ
                                                                                  Specification, Section 16.4).
B2    The capability register's version, the new registers and a test   major     The test port stays tied off. The proof and the lock-    make bist-rtl-equiv and make bist-
      port clocked by ``clk`` are definite differences from release               step run move accesses to 0x048 to 0x064 to an unmapped  lockstep (run 023), the bench's apb run,
      1.4, so neither the proof nor the lock-step run can pass as                 address and mask the version byte, the bench sweeps      which reads CAP and sweeps from 0x068
      planned, and the locked bench sweeps the new addresses as                   from 0x068, and the interface lists the registers
      unmapped.                                                                   (TXSEQ Interface Specification, Section 6).
B3    The tree stage moves only ``A_CLK`` to the early branch, so a     major     The test uses the functional pins, whose clock and       the routed utilization and hold buffers
      test port on ``A_BIST_CLK`` would be timed 0.6 ns too well and              timing are the function's, and no new net reaches a      of run 023, the floorplan check with
      its 718 inputs would lose the early branch's hold help, and the             macro pin. The estimate is about 2,800 cells in 45,000   level bist-column's figures
      area estimate was half the layout's average cell area.                      um2 and 65.3% utilization (TXSEQ Specification, Section
                                                                                  16.6).
B4    An even mask bit that writes while masked is not seen, since the  major     The second masked write writes 0x5555... under the odd   planted mask faults on even and odd
      even bits already hold 0 when zero is written under the odd                 bits' mask and reads 0, and the test runs through the    strip bits in the bench's fault sets 2,
      bits' mask, and a test through the test port leaves the                     functional pins with a select at the D input of each     3 and 4 (run 023), model/test_mbist.py
      functional pins untested.                                                   pin register.
B5    After a Hadamard frame with shots left, a start written with a    major     The start is accepted only with the law buffer empty     the bench's trigger run (triggers in and
      trigger in the same cycle is accepted, and the drain reads the              and the block idle: ``law_ready`` 0, no shot draining    before the start cycle) and midframe run
      law buffer while the test writes it.                                        and the frame's last law closed.                         (starts refused while a law waits and
                                                                                                                                           while a shot drains), the sign-off's
                                                                                                                                           planted fault start_in_drain
====  ================================================================  ========  =======================================================  ========================================


8 Release 1.7: double-buffered table
====================================

The findings below concern the plan of release 1.7, the double-buffered
table, read against the specification's schedule, floorplan and self-test
sections, the interface, the kit's LEF, Liberty, datasheets and
behavioural models of the 1P 256x64 and 2P 256x32 macros, the locked bench
and the release 1.6 sign-off configuration. The schedule (7, 13 and 5 rows
at two, one and three engines for a gap of 320 cycles), the macro areas,
the energy arithmetic, the two-port macro's pins and arcs, the scan gate
and the room in the floorplan were recomputed and hold.

====  ================================================================  ========  =======================================================  ========================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  ========================================
D1    In element 2 all eight strips read address 5 in the same cycle,   major     Each strip keeps its own pin registers, lane mask,       run 025: the four fault sets put a fault
      512 bits against one capture register of 256. With a stuck-at 0             ``DOUT`` capture register and collar, and a 2:1 bank     in each of the eight strips, bank 1's
      at bit 3 of address 5 in bank 1's strip 0 and the select on bank            select sits between the two capture registers of an      strip 0 stuck-at 0 at address 5, bit 3
      0, the failure is never captured and ``BIST_RESULT6`` reads                 index and lanes 4k to 4k + 3. The estimate rises to      among them, and every result equals the
      pass, where the model expects element 2, address 5, bit 3. A                about 38,000 cells and the cell bar to 76,000 (TXSEQ     model's (bench, 16 of 16). The routed
      select at the register's D input also puts logic between                    Specification, Sections 17.3 and 17.9).                  capture-to-lane paths: RESULT_D1
      ``DOUT`` and its register.
D2    The bench polls ``LOAD_CYCLES`` every 150 cycles through a        minor     Law words on ``pul_*`` and sample-bus words are          run 025 (commit 1c1f0b5): make -f
      frame. Release 1.6's workload frame takes 13,177 cycles and                 compared in order. For each register but ``CAP`` and     tools/dbuf_compare.mk dbuf-compare, 12
      release 1.7's about 9,580, so near read 57 release 1.7 already              ``BIST_RESULT0`` to ``BIST_RESULT9``, the sequence of    of 12 runs equal, and dbuf-compare-fault,
      returns ``STATUS`` where release 1.6 still returns                          distinct read values is compared, with repeated equal    8 of 12 runs differ on the planted
      ``LOAD_CYCLES``, and a comparison of every APB read in order                reads collapsed.                                         bank-select fault. Exclusions are listed
      fails on a correct design.                                                                                                           in run 025
D3    The plan took release 1.0's first netlist as 600,000 um2, where   minor     The outline is derived from this level's own first       TXSEQ Specification, Section 17.10:
      the specification gives 692,081 um2 (run 002) and release 1.6               scan-inserted netlist at 46% and 1.4 to 1, before any    805,098 um2 of cells and 891,199 um2 of
      added 38,266 um2. This level's first netlist is then near                   crossing ceiling, channel or pin map is set (TXSEQ       macros at 46% give a die of 2,302.08 x
      775,000 um2 and its core near 3.62 mm2 (2,250 by 1,610 um), not             Specification, Section 17.10).                           1,655.64 um (3,811,416 um2), the goal on
      3.46 mm2.                                                                                                                            ``die_area_um2`` in the limits since run 026
D4    In a frame of 2 columns by 8 rows at two engines, column 0 reads  minor     The bank state changes only at a frame start, a swap, a  run 025: the midframe run's overlap
      bank 0 while column 1 loads bank 1 from about cycle 2,065, and a            frame end and a core reset. A refused start changes      phase refuses starts at cycles 2,165,
      start written at cycle 3,000 is refused. A rule that a refused              nothing (TXSEQ Specification, Section 17.4).             3,000 and 4,030 of a 2 x 8 frame and a
      start leaves both banks free either drops column 1's load, so                                                                        core reset at 3,000, and every law is
      the swap never comes, or sends column 1 to bank 0, so its 8 laws                                                                     bit-exact against the model
      are wrong. The locked bench's only refused focal start lands
      inside column 0's load and cannot see it.
D5    The couplant engines read the surface store through port B        major     The surface store's port alternates by operation inside  run 026: the model's sweep over every
      alone. With the self-test's ports alternating by element, port B            each element, from port A in ascending elements and      cell misses no single-port sa0, sa1,
      reads only the background, so a port-B read of a cell stuck at 0            from port B in descending ones, so each port reads       tfr, tff or address fault; fault sets 2
      is missed in 4,096 of the 8,192 cells, and a part that passes               every cell as 0 and as 1, and both values are written    and 3 plant a port-A tfr at 98:9 and a
      its self-test can give wrong couplant times.                                through both ports, in the same 25N (TXSEQ               port-B sa0 at 100:5, cells the trial
                                                                                  Specification, Section 17.8).                            schedule missed, each found in element 4
                                                                                                                                           on port B as the model expects; the
                                                                                                                                           planted fault port_by_element fails the
                                                                                                                                           bench
D6    Run 025 ends in "workload_energy_nj is already a figure; give     minor     The goal is ``workload_run_energy_nj``, the same         run 026: the sign-off's goals check
      the formula another name", because the power check reports                  formula over the bench's workload window, at most 3,750  judges it
      ``workload_energy_nj`` over its own window and the limits used              nJ. The own stand-in for it is retired.
      that name for the goal's formula.
====  ================================================================  ========  =======================================================  ========================================


9 Coverage status
=================

Every bench run named above passes on the RTL in the sign-off command's bench
check (run 004, commit c36990b, and the CI run of the same revision). The
sample-bus monitor checks the two-cycle latency on every valid transfer in all
nine runs. The engine-count runs (``make engines``, commit 7249aea) build the
workload run with ``COUPLANT_ENGINES`` set to 1, 2 and 3 and gave a column load
of 4,113, 2,065 and 1,385 cycles (4,113, 4,130 and 4,155 engine-cycles) and a
law period of 320 cycles at each count. The crossings and slack checks of
run 004 passed in both modes. The floorplan check in CI holds each strip's
place and orientation. The error budget script gives 4.05 ns of delay error on
the workload against the 12.5 ns limit (TXSEQ Specification, Section 9.4).

The release 1.1 items are covered in run 010 (commit 39f41b5). The twelve
runs of the release 1.1 bench pass on the patched RTL and on the gate-level
netlist in the sign-off command, with 99.9% of lines and 98.8% of branches
covered and every line and branch of the new logic among them. The three
mutants drawn in the new logic were caught, and three deliberately broken
copies of the patched RTL (the live mask in place of the bank's copy, mask
writes accepted while a frame runs, both banks loaded at every bank open)
each failed the bench. The frozen check and the goals on added, moved,
removed and resized cells passed, ``flow/eco_rewired.py`` found only the 45
release inputs that the change moves on purpose with new drivers, and the
own scan-shift check flushed the nine chains of the ECO's netlist at 916,
915 and 90 flops.

Two checks inside the RTL back R1 and the row-file ordering: an assertion of
at most one write per strip per cycle, and an assertion that no row-file entry
is rewritten before element 63 has read it in the current compare. Both run
in every bench run and were seen to fail on a deliberately broken copy of the
RTL.

Item G1 is covered by ``make -f tools/sim.mk periods``. The release benches
failed ``+test=apb`` at a ``clk`` period of 6.25 ns at seeds 1 to 5, and the
changed benches of both releases passed every run over the periods and seeds
listed in the TXSEQ Specification, Section 10.3. The sign-off command's bench,
coverage and mutation checks on the changed benches gave the figures of runs
008 and 010, with 99.9% of lines and 98.7% (release 1.0) and 98.8%
(release 1.1) of branches covered, 97% of all mutants and 85% of control
mutants caught, and the same four survivors. The same checks with the
gate-level runs, ``signoff run ... --only bench,gatesim,coverage,mutants
--record`` on both configurations at commit 22ddbf8, passed 18 of 18
gate-level items on release 1.0's routed netlist and 24 of 24 on release
1.1's, and renewed the two figures that moved in ``runs/signoff.csv``: the
workload starts at 4,175 ns and ends at 98,261 ns (4,193 and 98,279 ns
before), as the resets now last four of the longest ``pclk`` periods.

Items G2 and G3 are covered in run 012 (commit 6237d06). The group reports
after placement, the clock tree and global route read every group of the
plan's table, and the law queue behind ``pul_ready`` stays the binding path
(+0.084 ns at global route, +0.212 ns in sign-off timing of a trial route),
with the held flag at 1.22 ns inside the block against the 1.48 ns target.
The early sign-off of ``signoff/txseq_160.toml`` passed its sdc check with
the 1.5625 ns scan budget, as did the timing checks of the trial route.

Items G2 and G3 are covered by run 013 (commit d1d5100). The worst path of
each group of the plan's table was read after placement, the clock tree,
global route and finish, and every group ended above +0.31 ns on the final
layout, with ``pul_ready`` into the law queue binding. The grade's whole
sign-off passed with the locked bench at 6.25 ns, 16 of 16 bench runs and 24
of 24 gate-level runs, and its sdc check passed with the scan ports at
1.5625 ns.

Items M1 to M5 are covered by run 015 (commit 92ba810). The release 1.3
bench compares every accepted word in full with the model, k included, and
its ``modes`` run stalls the pulser after one of elements 58 to 62 of every
shot of a Hadamard frame (128 shots), a full-matrix frame (64 shots) and two
buffered focal laws followed by a Hadamard frame (130 shots), while
``reset_traffic`` resets the core in Hadamard shot 37 and then runs a
stalled Hadamard frame from shot 0. Its twelve runs pass on the patched RTL
at every period from 6.0 to 7.2 ns (seeds 1 to 5), in the four-state
simulator from a known and from a random start, and on the synthesized and
routed netlists (24 of 24 gate-level items). With the law buffer's own
counter on the port, six of the twelve runs fail on the shot index, and so
does the sign-off fault ``naive_shot_index``. Lines 99.9% and branches
98.8% are covered, and the mutant draw leaves the four release 1.1
survivors. The frozen check kept ports, pins, pin order, outline, placement
and base layers with 0 cells added, removed, moved and resized, the new
flops' clock leaf passed the clock-tree, clock-slew, fanout and hold checks
at every corner, and the run record lists the 13 moved pins with their
reasons.

The release 1.6 items are covered in run 023 (commit acea1c3). The twelve
runs of the release 1.6 bench pass on the RTL and from three random starts
and all ones on the synthesized and final netlists in the sign-off
command, with 99.9% of lines and 99.2% of branches covered and every line
and branch of the self-test among them. The eight mutants drawn in the
self-test were caught, and the sign-off's two planted self-test faults
(results keeping the last failure, a start taken while a shot drains)
failed the bench. The self-test's assertions (selects on the function
while the test is idle, no functional access while it runs, the capture
isolated while idle, the split mask cleared by a functional write) and
release 1.4's held-register assertions with their test terms run in every
bench run.

The release 1.7 items D1, D2 and D4 are covered in run 025 (bench at
commit 1c1f0b5, comparison at commit a4916a2), D3 by the derivation of
the outline and the goal on the die area, and D5 and D6 in run 026
(commit 278adca), whose whole sign-off passed with 29 checks. There the
twelve runs of the release 1.7 bench passed on the RTL and on the
gate-level netlists, with 99.7% of lines and 99.3% of branches covered.
The mutants drawn over all modules were all caught (30 of 30), and 19 of
the 20 in control logic. The survivor, mutant 97, keeps the load
counter's gate open and changes no output, and the sign-off simulates
mutants without assertions. The RTL's ``count_closed`` assertion stops
every bench run on the same change planted as the fault
``load_gate_open``. The eight planted faults of the level (a missing
``MEN`` scan gate, a start in a drain, results keeping the last failure,
release 1.4's early gate closes, the element port schedule and the open
load gate) each failed the bench, and the planted bank-select fault
failed the ordered comparison in 8 of 12 runs in run 025. The self-test
model's sweep over every cell of the surface store misses no single-port
stuck-at, transition or port address fault and fails on the element
schedule (``make dbuf-model-test``). The bank, scan and self-test
assertions of the RTL hold from the first reset, and every run passes
from a random start (``make -f tools/sim.mk poppy-random DBUF=1``).
