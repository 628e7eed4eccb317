.. ---------------------------------------------------------------------------
.. 022_release_1_5.rst  Release 1.5, sign-off of the six levels
.. ---------------------------------------------------------------------------

=========================================================
Run 022: release 1.5, sign-off of the six levels
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a clean clone
of commit 55aa852, with ``build/`` linked to an empty folder and 90 GB free
on the disk after the old build folders had been removed. It started at
05:23 and ended after 7,263 s (2 h 1 min) with exit 0. It rebuilt the six layouts
and gave SIGNOFF PASS under the release bars for every level:

=======================  ===========  ================================  ==================
Level                    Checks       DEF MD5                           Equal to
=======================  ===========  ================================  ==================
``txseq``                29           58d92287645fb6b7083484ba22421656  run 007
``txseq_mask``           30           94a4d05132510444dcf6896b53f23b7c  run 010
``txseq_160``            29           6b06185e805c4613d2d401b15e1a1e79  run 013
``txseq_160_shot``       31           87aee3c9f717cb8a8661e9ef979c7dc2  run 015
``txseq_lp``             30           f208eabebf4655e369460ce080e64b0f  run 020
``txseq_compact``        30           ffa97ff30623dbd2efdfb03f831667e2  run 021 (record)
=======================  ===========  ================================  ==================

The clone has no lock folder beside it, so every level reported the lock
check as not applicable; ``signoff lock`` passes in the working tree. The
release sign-off of ``txseq_compact`` compared its 22 recorded figures
within 2% and found nothing open:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=2.1016e+06 ... power_mw=37.212 period_ns=7.14
     setup_slack_ns=0.11841 hold_slack_ns=0.11371 ... column_load_engine_cycles=4130
   SIGNOFF PASS txseq_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

2. Own checks and the rest of the call
======================================

In the same call, the own checks of all six layouts passed (scan chains
and shift, four-state after reset, clock tree and skew, clock slew,
TopMetal2, sample path with each level's bus band), with the floorplan
checks of releases 1.3, 1.4 and 1.5 on their routed layouts (89 checks
each) and release 1.5's strip crossings (at most 209 nets past a strip row,
ceiling 300). Release 1.5's own checks gave nine chains of 920 and 919
flops and 90 on ``pclk``, utilization 0.631, the worst clock pin at 168,
105 and 70 ps against bars of 230, 150 and 100 ps, and both sample stages of
every bit between 1,008.2 and 1,209.4 um. The engine-count runs, the five
routed-netlist equivalences and release 1.4's lock-step run passed in the
same call, and the sequential proof of release 1.4's RTL against release
1.3's was reported open.

The signal pins of release 1.5's floorplan stage and of its final DEF are
the same 569 pins in the same places, so the LEF size and pin map handed
over before detailed routing held through routing.

3. Beside the release run
=========================

CI (``.ci/run``, ``make ci``) passed in a clean clone of the same commit
with an empty HOME in 1,277 s, exit 0, with the lock and design checks of
``txseq_compact`` added. The second formulation of the sequential proof
(``lp-rtl-equiv-gates``, ``tools/lp_equiv_gates.rst``) is not part of
``make signoff`` and was not run again here.

4. Known weaknesses
===================

Release 1.5 carries release 1.4's RTL unchanged, so the open sequential
proof and the limits of its stand-ins (run 020) apply to it as well.

The rows arrangement of run 021 was laid out with its units left to the
placer. Placement regions that hold the channel's units in the channel
were not tried, since the column closed without them.

The sample bus at 0.84 um raises the extracted capacitance of its 384 nets
at the typical corner from 3.85 to 6.31 pF (64%) and the sample pipe's
power by 0.65 mW (integration notes, Section 18.3). The drop of 0.114% is
above release 1.4's 0.094%. The spare cells follow release 1.4's rule and
come to 29 groups (377 cells), one group fewer than the 30 that release
1.4's grid found.
