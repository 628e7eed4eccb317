.. ---------------------------------------------------------------------------
.. 028_dbuf_ready.rst  Release 1.7, srf_ready at a frame's end
.. ---------------------------------------------------------------------------

=============================================================
Run 028: release 1.7, srf_ready at a frame's end
=============================================================

1. Run
======

Release 1.7 was laid out again after one RTL change to the surface store,
and signed off with its own limits. The recorded run, ``signoff run
signoff/txseq_dbuf.toml --record`` in a clean clone of commit fe81d61
after ``make dbuf-synth dbuf-gds`` (eight threads, 166 s), took 2,318 s
and gave SIGNOFF PASS with 29 checks. The lock, frozen, rebuilt and levels
checks are not applicable in that clone, and ``signoff lock`` passes in
the project's tree. The final DEF's MD5 is
174417ead31dd1369a80bc39f4ddf272, the same in the clone and in the
project's tree, where the layout was first built at the same RTL.

2. Cause and fix
================

The interface specification (Section 2) makes ``srf_ready`` 1 while the
core is out of reset and no frame runs. The surface store set it from
``!(frame_busy || frame_start || bist_hold)``, where ``frame_busy`` is the
sequencer's registered busy, which falls on the edge after the last law's
close. ``srf_ready`` therefore rose one edge after busy fell, so in T, the
first cycle with ``STATUS.busy`` at 0, it was still 0. A CTRL start
performed in T was accepted, since busy was 0, and ``srf_ready`` then never
read 1 between the two frames. A first point offered in T was not taken,
so a focal start in T won, against Section 7. The laws were correct.

The register now takes busy's next value. The sequencer's ``frame_end``
(the last law's close with no law pending) is a port of the sequencer and
an input of the surface store, which sets ``srf_ready`` from
``!((frame_busy && !frame_end) || frame_start || bist_hold)``. The
self-test term already used the next value of ``BIST_STATUS.running``, and
the other ports that report state (``law_ready``, ``pul_valid``) are set
from next values, so no other place had the same cause. The assertion
``ready_follows_busy`` holds ``srf_ready`` equal to the inverse of busy or
running from the first edge after the core leaves reset.

=========================================  ======================================  ==================================
Check                                      Old RTL (srf_ready from frame_busy)     New RTL
=========================================  ======================================  ==================================
``ready_follows_busy``, run ``modes``      fails at 3,656 ns                       passes, twelve runs
Phase ``+dbuf=ready`` of ``mask_frames``   BENCH FAIL, 68 errors                   BENCH PASS, both simulators
Planted fault ``ready_late``               -                                       caught in the faults check
Ordered comparison with release 1.6        12 of 12 equal                          12 of 12 equal, phase left out
=========================================  ======================================  ==================================

The new phase starts focal and Hadamard frames of one column and one to
four rows. For each it finds T from the ports (the law stream and
``STATUS`` reads), places CTRL starts so that they are performed in
T - 1 and T, and offers a first point together with a start performed in
T. It checks every edge of ``srf_ready``, the outcome of each start and
the point. The old RTL failed it with these lines, among others::

   focal frame of 1 row, start performed -1 cycles from the frame end: srf_ready 0 in the first cycle with STATUS.busy 0
   focal frame of 1 row, first point and start performed +0 cycles from the frame end: the point was taken in cycle +2346
   focal frame of 1 row, first point and start performed +0 cycles from the frame end: start accepted
   68 errors (bench 68, sample bus 0, pulser stream 0, APB 0)

The new RTL gives, for the frame of four rows::

   frame end, focal frame of 4 rows: STATUS.busy 0 from +3304 after the start, starts at -1 refused +0 accepted, race: point taken in cycle +0, start refused
   frame end, Hadamard frame of 4 rows: STATUS.busy 0 from +9018 after the start, starts at -1 refused, race: point taken in cycle +0, start accepted

Release 1.6 keeps the old timing, so the ordered comparison runs
``mask_frames`` without this phase on both sides and names the phase and
its reason in that run's result.

3. Results
==========

The recorded figures are set against run 026 below.

=========================================  ================  ==================
Figure                                     Run 026           Run 028
=========================================  ================  ==================
Cells of the netlist (sign-off count)      37,936            37,691
Placed cells, fill aside                   50,157            49,147
Utilization, routed                        49.3%             49.2%
Wire length                                3,212 mm          3,225 mm
Power at the workload, typical             49.20 mW          49.62 mW
Workload energy (goal 3,750 nJ)            3,364 nJ          3,393 nJ
Setup slack, slow corner                   +0.182 ns         +0.282 ns
Hold slack, fast corner                    +0.118 ns         +0.110 ns
Static drop at the workload                0.094%            0.073%
Register clock skew, port skew             0.280, 0.125 ns   0.370, 0.176 ns
Clock-pin slew, typical                    66 ps             56 ps
Die area (goal 3,811,000 to 3,812,000)     3,811,416 um2     3,811,416 um2
Law period, column gap (workload_deep)     320, 320 cycles   320, 320 cycles
Self-test cycles, start to done            6,406             6,406
Lines, branches covered                    99.7%, 99.3%      99.7%, 99.3%
Mutants caught, all and control            30 of 30, 19/20   30 of 30, 19/20
Planted faults caught                      8 of 8            9 of 9
=========================================  ================  ==================

The new synthesis of the changed RTL moved the layout as a whole. The
worst setup path is again couplant engine 1's multiplier, from
``slow_line[12][2]`` to ``product_low[26]``, now at +0.282 ns. The worst
hold end is ``smp_in_data[135]`` to ``u_sample.mid_data[135]`` at
+0.110 ns, and over the 193 first sample-stage ends the spread is as below
(``python3 flow/hold_spread.py`` on the sign-off's fast function table).

=======================  ==============================  ========  ========  ===========
Layout                   Worst end                       5th pct   Median    Under 0.1
=======================  ==============================  ========  ========  ===========
Run 026                  +0.1191 ns, ``mid_data[141]``   +0.129    +0.181    0
Run 028                  +0.1104 ns, ``mid_data[135]``   +0.145    +0.211    0
=======================  ==============================  ========  ========  ===========

The register clock skew rose to 0.370 ns at the slow corner, and the port
skew to 0.176 ns against its limit of 0.5 ns. The mean ``clk`` arrival at
the registers is 2.234 ns at the slow corner and 0.932 ns at the fast one.

The run's verdict lines, shortened, were these::

   PASS  slack        39 of 39 items passed, 154 s
   PASS  bench        16 of 16 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 678 s
   PASS  power        4 of 4 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 813 s
           note: survivor 97 (control): u_seq.load_timing stuck at 1
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 497 s
   figures: ... synth_cells=37691 ... power_mw=49.62 setup_slack_ns=0.28187 hold_slack_ns=0.11033 ... workload_run_energy_nj=3393.1
   SIGNOFF PASS txseq_dbuf: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

4. Not checked
==============

The release sign-off of the level and its own checks are run 029. The
phase judges ``srf_ready`` from before each start to the end of each
trial, so the ends of a self-test, of full-matrix frames and of frames of
several columns, frames that end with a full law buffer or a stalled
pulser, and the gaps for configuration writes are judged only by the
assertion ``ready_follows_busy``, which the mutants check leaves out. The
phase takes ``STATUS.busy`` as its reference, so a busy that fell late
would not be seen by it. Releases 1.0 to 1.6 keep the old timing.
