.. ---------------------------------------------------------------------------
.. 024_release_1_6.rst  Release 1.6, sign-off of the seven levels
.. ---------------------------------------------------------------------------

=========================================================
Run 024: release 1.6, sign-off of the seven levels
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a clean clone
of commit 7b35498, with ``build/`` linked to an empty folder. Its disk
check found 83 GB free (40 GB needed). It started at 11:28 and ended after
8,722 s (2 h 25 min) with exit 0. It rebuilt the seven layouts and gave SIGNOFF
PASS under the release bars for every level:

=======================  ===========  ================================  ==================
Level                    Checks       DEF MD5                           Equal to
=======================  ===========  ================================  ==================
``txseq``                29           58d92287645fb6b7083484ba22421656  run 007
``txseq_mask``           30           94a4d05132510444dcf6896b53f23b7c  run 010
``txseq_160``            29           6b06185e805c4613d2d401b15e1a1e79  run 013
``txseq_160_shot``       31           87aee3c9f717cb8a8661e9ef979c7dc2  run 015
``txseq_lp``             30           f208eabebf4655e369460ce080e64b0f  run 020
``txseq_compact``        30           ffa97ff30623dbd2efdfb03f831667e2  run 021
``txseq_bist``           30           209c8cc5ada66a437419b29d34486544  run 023 (record)
=======================  ===========  ================================  ==================

The clone has no lock folder beside it, so every level reported the lock
check as not applicable; ``signoff lock`` passes in the working tree. The
release sign-off of ``txseq_bist`` compared its 25 recorded figures within
2% and found nothing open:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 624 s
   PASS  record       25 of 25 items passed, 0 s
   figures: ... bench_bist_cycles=6406 ... die_area_um2=2.1016e+06 ... power_mw=37.072
     setup_slack_ns=0.1339 hold_slack_ns=0.11796
   SIGNOFF PASS txseq_bist: 30 passed; not applicable: lock, frozen, rebuilt, levels

Release 1.4's sign-off now plants the three early closes of its hold
checks beside the late column wake, and all four failed its bench (``PASS
faults 4 of 4 items passed, 620 s``).

2. Own checks and the rest of the call
======================================

The own checks of all seven layouts passed, with the floorplan checks of
releases 1.3 to 1.6 and the strip crossings of releases 1.5 (at most 209)
and 1.6 (at most 202). The engine runs gave 4,113, 2,065 and 1,385 column
cycles and a law period of 320 cycles at each level. The routed netlists
of releases 1.1 to 1.6 were proved equal to their RTL. The lock-step runs
of release 1.4 beside release 1.3 and of release 1.6 beside release 1.4
passed their twelve runs without a difference. The two sequential proofs
ran beside the sign-offs and both ended without an answer, release 1.4
against release 1.3 after 1,335.7 s and release 1.6 against release 1.4
after 1,345.4 s (exit 2, own jobs exit 0), so the call reported both as
open, as the README lists.
