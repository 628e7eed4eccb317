.. ---------------------------------------------------------------------------
.. 016_release_1_3.rst  Release 1.3 sign-off from a clean clone
.. ---------------------------------------------------------------------------

=================================================
Run 016: release 1.3, sign-off from a clean clone
=================================================

1. Run
======

The repository was cloned afresh at commit adb76ab, with ``build/`` a link to
an empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run in the
clone. It rebuilt release 1.0 from synthesis to GDS, the release 1.1 ECO on
it, the 160 MHz grade from its own synthesis to GDS and the release 1.3 ECO
on the grade's final database, wrote and checked the views of all four, ran
``signoff run`` with ``--release`` on ``signoff/txseq.toml``,
``signoff/txseq_mask.toml``, ``signoff/txseq_160.toml`` and
``signoff/txseq_160_shot.toml`` in full, one after the other, and then the
own checks and the engine-count runs on each layout, the floorplan check on
release 1.3's routed layout and the three equivalence runs. No make step
failed, and the call took 37 minutes 1 second (exit 0).

The final DEFs have the checksums below.

===================  ====================================  ======================
Level                Final DEF, MD5                        Same as
===================  ====================================  ======================
``txseq``            58d92287645fb6b7083484ba22421656      run 007
``txseq_mask``       94a4d05132510444dcf6896b53f23b7c      run 010
``txseq_160``        6b06185e805c4613d2d401b15e1a1e79      run 013
``txseq_160_shot``   87aee3c9f717cb8a8661e9ef979c7dc2      run 015
===================  ====================================  ======================

The verdict lines were::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS txseq_mask: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS txseq_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 430 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 81, with no bound
    PASS  faults       1 of 1 items passed, 196 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=33409 ... power_mw=53.723 period_ns=6.25 setup_slack_ns=0.34088 hold_slack_ns=0.095297 ...
    SIGNOFF PASS txseq_160_shot: 32 passed; not applicable: rebuilt, levels

No item is open for any configuration: ``signoff/pending`` is absent and
``tb/pending`` is empty. Every recorded figure lies within 2% of
``runs/signoff.csv`` (runs 007, 010, 013 and 015).

2. Own checks and other runs
============================

The project's checks passed on the four layouts in the same call, as
listed below.

=======================  ===================  ===================  ===================  ======================
Check                    Release 1.0          Release 1.1          Release 1.2 grade    Release 1.3
=======================  ===================  ===================  ===================  ======================
Floorplan check          87 checks            \-                   87 checks            87 checks, routed
Scan chains flushed      892, 891, 90         916, 915, 90         916, 915, 90         917, 916, 90, six
                                                                                        spare flops in use
Reset X check            RTL, synth, final    RTL, synth, final    RTL, synth, final    RTL, synth, final
Clock tree, typical      0.495, skew within   0.502, skew within   0.506, skew within   0.506, skew within
                         300 ps               300 ps               300 ps               300 ps
Clock slew, typical      87 ps (bar 150)      113 ps (bar 150)     105 ps (bar 150)     105 ps (bar 150)
TopMetal2                no shape             no shape             no shape             no shape
Sample path              two flops a bit      two flops a bit      two flops a bit      two flops a bit
Engine count 1, 2, 3     4,113, 4,130, 4,155  4,113, 4,130, 4,155  4,113, 4,130, 4,155  4,113, 4,130, 4,155
Law period               2.285 us             2.285 us             2.000 us             2.000 us
LEF against release 1.0  \-                   571 pins, size       571 pins, size       571 pins, size equal
                                              equal                equal
Equivalence with RTL     \-                   EQUIVALENT           EQUIVALENT           EQUIVALENT (exit 0)
=======================  ===================  ===================  ===================  ======================

The clock-slew check now applies its own bars at every corner (230, 150 and
100 ps at slow, typical and fast) and passed in every mode and corner on
all four layouts. The typical figures above are the worst clock pin it
reads, a clock-gate input on the first three layouts; sign-off reads flops
alone.

3. What was not checked
=======================

With ``--release`` the sign-off command left out the kit's extra DRC rules,
as it does above 10,000 cells, and density. The extra rules ran with no
marker on the same layouts in runs 007, 010, 013 and 015. Density is below
the kit's minimum, since the macro has no fill. The drop figures rest on
assumed TopMetal2 straps every 120 um.

4. Known weaknesses
===================

Release 1.3 used every spare gate and flop of groups 09, 20 and 11 beside
the law buffer and the buffers of groups 08, 10, 21 and 23 (run 015), so a
later change there must take spares from farther groups. Four of its six
output bits leave through buffers 160 to 340 um from their flops, and their
wires run around the law store to the pins. The scan links to chains 6 and
7 run about 400 and 620 um each way.

The new clock leaf sets the worst pin of the own clock-slew check at the
slow corner. That check's fast-corner bar of 100 ps is a few picoseconds
stricter than sign-off's typical bar scaled by the kit's clock buffers.

The release 1.3 bench stalls the pulser at every shot end of a Hadamard and
a full-matrix frame and from focal laws into a Hadamard frame, and resets
the core once inside a shot. It has no stall from a Hadamard law into a
focal law. One mutant of the mutant draws fell in the new logic and was
caught. The bench passes at every period from 6.0 to 7.2 ns.
