.. ---------------------------------------------------------------------------
.. 011_release_1_1.rst  Release 1.1 sign-off from a clean clone
.. ---------------------------------------------------------------------------

=================================================
Run 011: release 1.1, sign-off from a clean clone
=================================================

1. Run
======

The repository was cloned afresh at commit c83e1a6, with ``build/`` a link to
an empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run in the
clone. It rebuilt release 1.0 from synthesis to GDS, built the patched copy
and the ECO on the release 1.0 database, wrote the views of both releases,
ran ``signoff run signoff/txseq.toml --release`` and ``signoff run
signoff/txseq_mask.toml --release`` in full, one after the other, and then
the own checks and the engine-count runs on both and the equivalence of the
ECO's netlist with the patched RTL. No make step failed, and the call took
22 minutes 25 seconds. The final DEF of release 1.0 has the checksum of run
007, and the ECO's final DEF that of run 010.

The verdict lines were::

    SIGNOFF PASS txseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS txseq_mask: 31 passed; not applicable: rebuilt, levels, faults

No item is open for either configuration: ``signoff/pending`` is absent and
``tb/pending`` is empty. Every recorded figure lies within 2% of
``runs/signoff.csv`` (runs 007 and 010).

2. Own checks and other runs
============================

The project's checks passed on both layouts in the same call, as listed
below.

=======================  ==============================  ==============================
Check                    Release 1.0                     Release 1.1
=======================  ==============================  ==============================
Scan chains flushed      892, 891 and 90 flops           916, 915 and 90 flops
Reset X check            RTL, synthesized, final         RTL, synthesized, final
Clock tree, typical      skew within 300 ps              skew within 300 ps
TopMetal2                no shape                        no shape
Sample path              two ``clk`` flops on each bit   two ``clk`` flops on each bit
Engine count 1, 2, 3     4,113, 4,130, 4,155             4,113, 4,130, 4,155
Law period               320 cycles                      320 cycles
=======================  ==============================  ==============================

``make views`` held the release 1.1 LEF to release 1.0's (571 pins and the
size equal), and the equivalence tool proved the ECO's routed netlist equal to
the patched RTL (EQUIVALENT, exit 0). CI (``.ci/run``) passed on the same
commit in a fresh clone with an empty ``HOME`` in 6 minutes 51 seconds.

3. What was not checked
=======================

With ``--release`` the sign-off command left out the kit's extra DRC rules,
as it does above 10,000 cells, and density. The extra rules ran with no
marker on the same layouts in runs 007 and 010. Density is below the kit's
minimum, since the macro has no fill (integration notes, Section 10). The
drop figures rest on assumed TopMetal2 straps every 120 um.

4. Known weaknesses
===================

With the default draw the release 1.1 bench leaves mutants 26, 94, 97 and
104 alive, the four survivors of release 1.0 (26, 94, 96 and 103)
renumbered, all in ``rtl/txseq_seq.sv``. A second draw (``--seed 2``) left
mutant 99, which drops ``state == FOCAL`` from the compare start, where the
other terms already imply it. Its other two survivors, 30 and 92, are
caught by tests added to the release 1.1 bench.

The register clock skew rose from 0.167 to 0.343 ns (run 010), since the
new flops hang on the release tree through new buffers, and the new
buffers' inputs clock some release registers up to 0.2 ns later. Setup
slack fell from +0.851 to +0.579 ns on the ECO's mask select, which was
synthesized with small cells and left alone by repair. All are within
their limits. Release 1.1 carries no spare cells, so a later fix of it
changes the base layers.
