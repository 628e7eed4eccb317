.. ---------------------------------------------------------------------------
.. 008_release.rst  Release 1.0 sign-off from a clean clone
.. ---------------------------------------------------------------------------

=================================================
Run 008: release 1.0, sign-off from a clean clone
=================================================

1. Run
======

The repository was cloned afresh at commit 9ff8473, with ``build/`` a link to
an empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run in the
clone. It rebuilt the macro from synthesis to GDS and the views, ran
``signoff run signoff/txseq.toml --release`` in full, and then ``make -k
own-checks engines``. make exited 0 after 9 minutes 49 seconds. The final DEF
of the clone has the same checksum as that of run 007, so the layout is
unchanged since commit 1914b50.

The verdict lines of the release run were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  bench        13 of 13 items passed, 83 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  crossings    9 of 9 items passed, 132 s
    PASS  corners      12 of 12 items passed, 133 s
    PASS  electrical   19 of 19 items passed, 133 s
    PASS  slack        39 of 39 items passed, 134 s
    ...
    PASS  routing      6 of 6 items passed, 276 s
    PASS  power        4 of 4 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 304 s
    PASS  ir           2 of 2 items passed, 400 s
    PASS  rtl          7 of 7 items passed, 433 s
    PASS  lvs          11 of 11 items passed, 440 s
    PASS  drc          3 of 3 items passed, 458 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item is open: ``signoff/pending`` is absent and ``tb/pending`` is empty.
Every recorded figure lies within 2% of ``runs/signoff.csv``, which run 007
wrote, and the figures below equal those of run 007 and of the README.

2. Figures
==========

The main figures of the release run are below.

====================================================  ==================
Figure                                                Run 008
====================================================  ==================
Setup slack, slow corner                              +0.851 ns
Hold slack, fast corner                               +0.101 ns
``clk`` latency, slow corner                          1.661 ns
Clock skew                                            0.167 ns
Port skew                                             0.073 ns
Clock-pin slew, typical corner                        56 ps
Placed cells, without fill                            41,043
Cell area                                             782,885 um2
Die area                                              2,630,538.9 um2
Wire length                                           2.41 m
Power of the workload                                 46.9 mW
Static drop, 120 um straps                            0.071%
DRC markers, router violations                        0, 0
Mutants caught, all and control                       97%, 85%
RTL lines and branches covered                        99.9%, 98.7%
====================================================  ==================

The project's own checks passed in the same call: nine chains of 892, 891 and
90 flops flushed, control outputs known after reset on the RTL, synthesized
and final netlists, utilization 0.495 and register skew within 300 ps at the
typical corner, no TopMetal2 shape, and two ``clk`` flops on every sample-bus
bit. The engine-count runs gave 4,113, 4,130 and 4,155 engine-cycles at one,
two and three engines and a law period of 320 cycles.

3. What was not checked
=======================

With ``--release`` the sign-off command did not run the kit's extra DRC rules,
which it leaves out of a release of over 10,000 cells, and did not check
density. The extra rules ran on the same layout in run 007 with no marker.
Density is below the kit's minimum on every metal layer and on Activ, since
the macro has no fill, and the figures are given to the chip in the
integration notes (Section 10). The drop figure rests on assumed TopMetal2
straps every 120 um.

4. Since the release
====================

Release 1.0's RTL has not changed since this run. Its scripts changed
where the finish stage reads the constraints again after the parasitics,
so that its log's slack agrees with sign-off's (run 009), where the grade's
settings (spare cells, synthesis effort) are switched (run 013), where
global route removes an old congestion report first, since none is written
when nothing is congested, and where the scan stitch reorders a chain
that would end on both stages of a reset synchronizer (run 017). Its
database, netlists, SDC and SPEF stayed the same, and every
later release run rebuilt it with the DEF checksum of run 007 (runs 011,
014, 016, 020 and 022).

With the default draw, mutants 26, 94, 96 and 103 of the release 1.0 bench
survive, all in ``rtl/txseq_seq.sv``, and a reading of the RTL finds that
no port shows them (integration notes, Section 12). Mutant 26 keeps the
last column load in ``LOAD_CYCLES`` instead of the longest, and all loads
of a frame are equal. Mutant 94 drops the reset of a flag that the idle
sequencer clears in its first cycle. Mutant 96 lets the load counter run
between loads, and every load restarts it. Mutant 103 loads the compare
limit outside the start of a compare, from a count that holds still through
it. The bench does not exercise ``test_mode`` = 1 outside shift, and drives
``apb_pprot`` only with random values. Release 1.0 carries no spare cells,
so a later fix of it changes the base layers.
