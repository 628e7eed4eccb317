.. ---------------------------------------------------------------------------
.. 026_dbuf_closure.rst  Release 1.7 closure and recorded sign-off
.. ---------------------------------------------------------------------------

============================================================
Run 026: release 1.7 double-buffered table, closure
============================================================

1. Run
======

Release 1.7 was closed on the trial's outline, pins, floorplan and
constraints (run 025) after three changes. The self-test reads the
two-port surface store on both ports at both values (finding D5), the last
hold repair of the downsizing stage reads the fast corner without
coupling, and the limits name the energy goal ``workload_run_energy_nj``
and add the outline goal ``die_area_um2`` (finding D6). The recorded run,
``signoff run signoff/txseq_dbuf.toml --record`` in a clean clone of
commit 278adca after ``make dbuf-gds`` (eight threads), took 34 minutes
and gave SIGNOFF PASS with 29 checks. The lock, frozen, rebuilt and levels
checks are not applicable in that clone, and ``signoff lock`` passes in
the project's tree. The final DEF's MD5 is
de8f808533575ebf331fed73c622fe4c, the same in the clone and in the
project's tree.

2. Causes and fixes
===================

The steps from run 025 to this run are listed below.

==================  ====================================================  ==========================================
Found by            Cause                                                 Fix
==================  ====================================================  ==========================================
design review D5    The surface store's ports alternated by element, so   The port alternates by operation inside
                    port B read only the background and a port-B read     each element (TXSEQ Specification,
                    stuck at 0 was missed in 4,096 of 8,192 cells.        Section 17.8), commit 504de7c.
design review D6    The limits named the energy goal after a figure that  The limits name it
                    the power check reports itself.                       ``workload_run_energy_nj``.
run 025 timing      Hold +0.093 ns at ``u_sample.mid_data[67]``, under    The last hold repair of the downsizing
                    the flow's 0.1 ns repair margin.                      stage reads the fast corner without
                                                                          coupling (commit beacb3f), below.
run 025 mutants     Mutant 97 holds the load counter's gate open, which   Assertion ``count_closed``: no frame, no
                    no output shows.                                      load, so the gate is shut (504de7c).
==================  ====================================================  ==========================================

Hold. The flow repairs hold at the slow and the fast corner in both
modes. In the downsizing stage (``flow/power_recover.tcl``) the last
repair read the extraction of the ECO stage and saw ``smp_in_data[67]``
to ``u_sample.mid_data[67]`` at +0.172 ns, so it left that end alone. The
stage then routed again the 4,698 nets of the cells it had changed. The
end's own net, 1.3 mm from its input buffer, kept its route, but two
neighbouring sample-bus nets were resized and moved to other tracks. Its
fast-corner capacitance fell from 185 to 112 fF with the coupling that
left, the path became 62 ps faster, the sharper slew raised the
register's hold time by 21 ps, and the end came out at +0.093 ns. The
sign-off's extraction and timing agree with the flow's on this end, and
the input minimum delay of 0.0 ns makes the repair margin the whole hold
budget of these paths. Since a wire's ground capacitance only grows when
its neighbours leave, release 1.7's last repair now reads the fast corner
with the coupling taken as zero, and the slow corner keeps its coupling
for setup and downsizing. The change is gated by ``REPAIR_AFTER_RECOVERY``,
which only release 1.7 sets, and rerunning the stage for releases 1.4 to
1.6 kept their DEF MD5s.

The spread of hold slack over the 193 first sample-stage ends
(``u_sample.mid_data[0..191]`` and ``u_sample.mid_valid``) at the fast
corner in function mode is given below from the sign-off's timing tables
(``python3 flow/hold_spread.py``). Shift mode gives the same figures.

=======================  ==============================  ========  ========  ===========
Layout                   Worst end                       5th pct   Median    Under 0.1
=======================  ==============================  ========  ========  ===========
Run 025 (trial)          +0.0925 ns, ``mid_data[67]``    +0.148    +0.193    1
Run 026                  +0.1191 ns, ``mid_data[141]``   +0.129    +0.181    0
=======================  ==============================  ========  ========  ===========

Mutant 97. The sign-off's mutants check simulates the RTL without its
assertions, and the mutant changes no output: a probe in every one of the
twelve runs found no last load write outside a timed load, which is the
only place where the held register reaches the load count. The check
therefore still lists mutant 97 as a survivor (19 of 20 in control logic,
with a bar of 14). The same change planted as the fault ``load_gate_open``
(``eco/faults/txseq_dbuf_load_gate_open.patch``) stops every bench run on
``count_closed`` 271 ns after reset, in the sign-off's faults check and
in the simulator.

3. Results
==========

The recorded run's figures are set against run 025 below.

=========================================  ================  ==================
Figure                                     Run 025           Run 026
=========================================  ================  ==================
Cells of the netlist (sign-off count)      37,715            37,936
Flip-flops                                 8,445             8,445
Placed cells, fill aside                   49,530            50,157
Hold buffers in the final layout           1,122             1,567
Utilization, routed                        49.2%             49.3%
Nets past a strip row, at most             375 (of 1,465)    336 (of 1,465)
Wire length                                3,189 mm          3,212 mm
Power at the workload, typical             49.44 mW          49.20 mW
Workload energy (goal 3,750 nJ)            3,381 nJ          3,364 nJ
Setup slack, slow corner                   +0.306 ns         +0.182 ns
Hold slack, fast corner                    +0.093 ns         +0.118 ns
Static drop at the workload                0.081%            0.094%
Register clock skew, port skew             0.303, 0.137 ns   0.280, 0.125 ns
Clock-pin slew                             -                 66 ps
Die area (goal 3,811,000 to 3,812,000)     3,811,416 um2     3,811,416 um2
Law period, column gap (workload_deep)     320, 320 cycles   320, 320 cycles
Self-test cycles, start to done            6,406             6,406
Lines, branches covered                    99.7%, 99.3%      99.7%, 99.3%
Mutants caught, all and control            29 of 30, 19/20   30 of 30, 19/20
Planted faults caught                      6 of 6            8 of 8
=========================================  ================  ==================

Setup fell from +0.306 to +0.182 ns with the new synthesis of the changed
RTL. The worst path is again inside couplant engine 1's multiplier, 30
stages from ``slow_line[12][2]`` to ``product_low[26]``, with 0.030 ns of
wire. The worst end of each path group in function mode is listed below
(sign-off timing, 5% OCV).

==============  =======  ==============  ======================================================================
Corner, check   Group    Slack, ns       Path
==============  =======  ==============  ======================================================================
slow, setup     clk      +0.182          ``u_seq.couplant[1].u_engine.slow_line[12][2]`` to ``product_low[26]``
slow, setup     pclk     +7.988          ``apb_psel`` to ``u_bridge.wdata[22]``
slow, setup     async    +1.233          ``u_core_rst.held`` to ``u_table.bank[1].strip[1].u_collar.check_q``
slow, setup     path     +5.012          ``u_core_rst.held`` to ``u_bridge.u_core_rst_sync.meta``
fast, hold      clk      +0.118          ``lane[11].u_lane.entry[0].part_q[11]`` to ``lane[11].u_lane.beat[1]``
fast, hold      pclk     +0.127          ``apb_paddr[7]`` to ``u_bridge.addr[7]``
fast, hold      async    +0.286          ``u_apb_rst.held`` to ``u_bridge.settle[0]``
==============  =======  ==============  ======================================================================

Global route has no overflow. Of the 47,485 gcells outside the macros and
their halos, 556 (1.17%) are used to 90% or more and 30 to 100%, in the
channel between the two strip columns and over the sequencer
(``doc/txseq_dbuf_congestion.png``, written by ``make dbuf-plan-figures
DBUF_PLANS=final`` with ``build/dbuf-final`` linked to ``build/dbuf``, so
that its congestion map reads the final layout's global route). The router left no
violation, and the layout is ``doc/txseq_dbuf.png``.

The run's verdict lines, shortened, were these::

   PASS  equiv        6 of 6 items passed, 73 s
   PASS  slack        39 of 39 items passed, 372 s
   PASS  bench        16 of 16 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 651 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  gatesim      24 of 24 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 784 s
           note: survivor 97 (control): u_seq.load_timing stuck at 1
   PASS  ir           2 of 2 items passed, 842 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 404 s
   SIGNOFF PASS txseq_dbuf: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

4. Checks beside the sign-off
=============================

On the layout of this run (DEF MD5 de8f8085...) the project's own checks
passed (``make -k dbuf-own-checks``): the scan flush through the nine
chains (1,045, 1,045, 1,045, 1,044 x 5 and 90 flops, 3,263 shifts), the
reset X check on the RTL and both netlists, the clock tree at slow and
typical (utilization 49.3%, register skew 0.295 and 0.183 ns, insertion
2.110 to 2.405 ns and 1.347 to 1.529 ns), clock-pin slew in both modes at
three corners (worst 0.148, 0.099 and 0.071 ns against 0.230, 0.150 and
0.100 ns), the TopMetal2 check and the sample path. The floorplan check
held 146 items and at most 336 nets past a strip row, and the routed
netlist is equivalent to the RTL (``make dbuf-final-equiv``).

The bench runs all twelve runs from a random start in the four-state
simulator (``make -f tools/sim.mk poppy-random DBUF=1``, exit 0), and the
ordered comparison with release 1.6 finds all twelve runs equal with the
exclusions of run 025 and no new one. The self-test model's sweep over
every cell of the surface store (``make dbuf-model-test``) misses no
single-port sa0, sa1, tfr, tff or port address fault, and fails on the
element schedule. The planted fault ``port_by_element`` fails fault sets
1 to 3. ``make dbuf-views`` wrote and checked the hand-off views.

5. Not checked
==============

The whole sign-off under the release bars, of all eight levels, is run
027. The port-B tff fault is no longer in a fault set, since each set
plants one fault per macro and set 3 refuses transition faults. The model
and its sweep cover it. The address-fault sweep takes the 240 ordered
pairs of the first 16 words and argues the rest from order and parity,
checked on random pairs. No single fault is first found in elements 9
or 10, so bit 28 set there is shown by no fault set, in the bench or in
the SRAM models' March bench. Faults that need both ports at once stay
uncovered (TXSEQ Specification, Section 17.8). The scan access counts are
judged outside the sign-off (``make -f tools/sim.mk dbuf-scan``), and no
sequential proof against release 1.6 was run, where the ordered
comparison stands in.
