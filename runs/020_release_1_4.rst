.. ---------------------------------------------------------------------------
.. 020_release_1_4.rst  Release 1.4, sign-off of the five levels
.. ---------------------------------------------------------------------------

=========================================================
Run 020: release 1.4, sign-off of the five levels
=========================================================

1. Runs
=======

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
26cc15f with ``build/`` linked to an empty folder. It rebuilt the five
layouts, with the DEF checksums below, and gave SIGNOFF PASS under the
release bars for ``txseq`` (30 checks), ``txseq_mask`` (31), ``txseq_160``
(30) and ``txseq_160_shot`` (32). During the sign-off of ``txseq_lp`` the
machine's disk filled up (old build folders of earlier runs), and that
sign-off and the ``make`` call stopped with ``No space left on device``.
After the old folders were removed, the rest of the call was run in the
same clone with the same commands, one after the other: the own checks of
the five layouts with the floorplan checks of releases 1.3 and 1.4, the
engine runs, the four routed-netlist equivalences and release 1.4's
lock-step run, all passing (exit 0). The sequential proof of the release
1.4 RTL against release 1.3's was not run again, since the RTL and its
inputs are those of run 019, where it ended without an answer after
1,211 s with the netlist proved against its own RTL.

=======================  ================================  =====================
Level                    DEF MD5                           Equal to
=======================  ================================  =====================
``txseq``                58d92287645fb6b7083484ba22421656  run 007
``txseq_mask``           94a4d05132510444dcf6896b53f23b7c  run 010
``txseq_160``            6b06185e805c4613d2d401b15e1a1e79  run 013
``txseq_160_shot``       87aee3c9f717cb8a8661e9ef979c7dc2  run 015
``txseq_lp``             f208eabebf4655e369460ce080e64b0f  new (leaf clusters of
                                                           60 um, run 019)
=======================  ================================  =====================

Release 1.4's layout differs from run 018's, so its record was written
again by a whole sign-off of ``signoff/txseq_lp.toml --record`` in the same
clone, with the kit's extra DRC rules, and the release sign-off of
``txseq_lp`` ran after it at commit 1f05083, which adds the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1476 s
   figures: synth_cells=32118 cell_area_um2=8.0571e+05 power_mw=37.676
     setup_slack_ns=0.10904 hold_slack_ns=0.11338 bench_law_cycles=320
     column_load_engine_cycles=4130
   SIGNOFF PASS txseq_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS txseq_lp: 31 passed; not applicable: frozen, rebuilt, levels   (--release)

2. Figures
==========

The released layout draws 37.68 mW at the workload (48.40 mW for the
baseline, 47.1 mW for release 1.1) and 17.00 mW over the ``modes`` run.
Setup slack is +0.109 ns and hold +0.113 ns, the drop 0.094% (1.13 mV),
the register clock skew 0.247 ns, the port skew 0.113 ns and the sign-off
clock-pin slew 54 ps. The tree holds 2,730 buffers in 13 levels with 217 mm of wire and
2.03 to 2.21 ns of insertion delay. The own clock-slew check gives 181, 122
and 88 ps at the slow, typical and fast corners, the worst pin being strip
1's clock, and the chains hold 920 and 919 flops on ``clk`` and 90 on
``pclk``. The engine runs give a law every 320 cycles (2.285 us) and column
loads of 4,113, 4,130 and 4,155 engine-cycles at one, two and three
engines. Measured alone on layouts, the implementation levers now save
1.83 mW and the RTL patch 10.49 mW.

3. Open item and known weaknesses
=================================

The equivalence tool's sequential proof of release 1.4's RTL against
release 1.3's gives no answer (runs 018 and 019). A second formulation,
made after this run with every clock gate read as a load enable on both
sides, proved each gate reading but gave no answer for the two releases
after 1,546 s, and found the planted held surface address in 26 s
(``tools/lp_equiv_gates.rst``). That proof rests on the enable reading,
which is checked gate by gate and for each release's RTL, and it powers
paired unreset bits up alike on both sides. The lock-step run stands in
and was seen to fail on a held surface address. It is two-state, starts
both designs from zero contents and compares 1 ps after each clock edge,
so it covers the bench's cases only.

The hold checks added after this run on the 31 gates of held registers and
on the two lane gates (TXSEQ Specification, Section 14.3) restate release
1.3's load conditions and data expressions by hand, hold only with
``scan_en`` at 0 and see only what the bench drives. An edit inside a
gated register's data expression is left to the lock-step run. Their
planted early closes run in ``make -f tools/sim.mk lp-close-fault``,
outside CI, and were not part of the release runs (this run and run 022).

Mutants 103, 104 and 106 of release 1.4's draws keep a new gate open for
good (the window gate's settle count, the block gate, the slowness line's
settle count). That is release 1.3's behaviour and changes no port or SRAM
pin, only power, so no bench can see them and the power goal is their only
check. Mutants 18, 28, 93 and 96 are the release 1.1 survivors in the
sequencer, renumbered.

The bench, with the hazard cases of its patch, passes at every period from
6.0 to 7.2 ns. It times the first focal law (``LOAD_CYCLES`` + 280 cycles),
the first Hadamard law (96) and the first full-matrix law (8) against
figures taken from release 1.3's RTL, not derived from the specification.
It has no reset point inside a Hadamard frame, times the column boundaries
only at two engines, and changes ``SLOWNESS`` only between frames.

The downsizing stage adds 257 hold buffers and leaves setup at +0.109 ns
against +0.879 ns for the baseline, and the sample bus's clock-to-output
time grew by 1.06 ns, within its budget. The tree holds 2,730 buffers and
217 mm of wire against the baseline's 2,156 and 198 mm, since each new gate
drives a subtree of its own, and its insertion delay is about 0.3 ns longer
than release 1.1's. Moving the gates among their registers saved 0.1 mW
and longer leaf clusters 0.7 mW, and neither was kept.
