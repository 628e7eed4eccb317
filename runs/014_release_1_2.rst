.. ---------------------------------------------------------------------------
.. 014_release_1_2.rst  Release 1.2 sign-off from a clean clone
.. ---------------------------------------------------------------------------

=================================================
Run 014: release 1.2, sign-off from a clean clone
=================================================

1. Run
======

The repository was cloned afresh at commit 0e58da0, with ``build/`` a link to
an empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run in the
clone. It rebuilt release 1.0 from synthesis to GDS, the patched copy and
the release 1.1 ECO on the release 1.0 database, and the 160 MHz grade from
its own synthesis to GDS, wrote and checked the views of all three, ran
``signoff run`` with ``--release`` on ``signoff/txseq.toml``,
``signoff/txseq_mask.toml`` and ``signoff/txseq_160.toml`` in full, one
after the other, and then the own checks and the engine-count runs on each,
the equivalence of the ECO's netlist with the patched RTL and that of the
grade's routed netlist. No make step failed, and the call took 27 minutes
57 seconds (exit 0).

The final DEFs have the checksums below.

==============  ====================================  ======================
Level           Final DEF, MD5                        Same as
==============  ====================================  ======================
``txseq``       58d92287645fb6b7083484ba22421656      run 007
``txseq_mask``  94a4d05132510444dcf6896b53f23b7c      run 010
``txseq_160``   6b06185e805c4613d2d401b15e1a1e79      run 013
==============  ====================================  ======================

The verdict lines were::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS txseq_mask: 31 passed; not applicable: rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 279 s
    PASS  slack        39 of 39 items passed, 167 s
    PASS  lvs          11 of 11 items passed, 390 s
    PASS  drc          3 of 3 items passed, 424 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=32956 ... power_mw=53.665 period_ns=6.25 setup_slack_ns=0.33559 hold_slack_ns=0.095238 ...
    SIGNOFF PASS txseq_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item is open for any configuration: ``signoff/pending`` is absent and
``tb/pending`` is empty. Every recorded figure lies within 2% of
``runs/signoff.csv`` (runs 007, 010 and 013).

2. Own checks and other runs
============================

The project's checks passed on the three layouts in the same call, as
listed below.

=======================  ==========================  ==========================  ==========================
Check                    Release 1.0                 Release 1.1                 Release 1.2 grade
=======================  ==========================  ==========================  ==========================
Floorplan check          87 checks                   \-                          87 checks
Scan chains flushed      892, 891 and 90 flops       916, 915 and 90 flops       916, 915 and 90 flops,
                                                                                 62 spare flops on none
Reset X check            RTL, synthesized, final     RTL, synthesized, final     RTL, synthesized, final
Clock tree, typical      utilization 0.495, skew     utilization 0.502, skew     utilization 0.506, skew
                         within 300 ps               within 300 ps               within 300 ps
TopMetal2                no shape                    no shape                    no shape
Sample path              two ``clk`` flops a bit     two ``clk`` flops a bit     two ``clk`` flops a bit
Engine count 1, 2, 3     4,113, 4,130, 4,155         4,113, 4,130, 4,155         4,113, 4,130, 4,155
Law period               320 cycles, 2.285 us        320 cycles, 2.285 us        320 cycles, 2.000 us
LEF against release 1.0  \-                          571 pins, size equal        571 pins, size equal
Equivalence with RTL     \-                          EQUIVALENT (exit 0)         EQUIVALENT (exit 0)
=======================  ==========================  ==========================  ==========================

The clock-slew script passed on each layout with no bar to apply, since no
constraint file sets a clock-path slew limit; sign-off's clocks check read
the clock-pin slew (56 ps at the typical corner for the grade, run 013).

3. What was not checked
=======================

With ``--release`` the sign-off command left out the kit's extra DRC rules,
as it does above 10,000 cells, and density. The extra rules ran with no
marker on the same layouts in runs 007, 010 and 013. Density is below the
kit's minimum, since the macro has no fill (integration notes, Section 10).
The drop figures rest on assumed TopMetal2 straps every 120 um.

4. Known weaknesses
===================

The grade's drop of 0.117% (run 013) is above the plan's 0.08%, far below
the 3% limit, and was computed at the 120 um strap pitch only. Each spare
tie cell drives eight inputs, the kit's fanout limit. The spare groups
beside the sequencer sit in the centre gap around its centroid, since the
sequencer spreads over the whole die.

The bench of releases 1.0 and 1.1 now sweeps the ``pclk`` period over 2%
(20.0 to 20.4 ns), more than a usual spread-spectrum clock, because sweeps
of 200 and 300 ps missed a phase bin at ``clk`` periods of 6.0 to 6.1 ns.
It picks the idle cycles before isolated APB accesses from the design's
handshake latency, and at 7.14 ns its APB run now ends after about 30 pairs
of accesses instead of 80 to 140. Coverage and mutant figures did not
change.
