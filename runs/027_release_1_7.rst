.. ---------------------------------------------------------------------------
.. 027_release_1_7.rst  Release 1.7, sign-off of the eight levels
.. ---------------------------------------------------------------------------

=========================================================
Run 027: release 1.7, sign-off of the eight levels
=========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in one call in a clean clone
of commit f5af2dd, with ``build/`` linked to an empty folder. Commit
f5af2dd is commit 278adca of run 026 with that run's record row in
``runs/signoff.csv``. The disk check found 65 GB free (45 GB needed). The
call started at 21:11 and ended after 11,078 s (3 h 5 min) with
exit 0. It rebuilt the eight layouts and gave SIGNOFF PASS under
the release bars for every level:

=======================  ===========  ================================  ==================
Level                    Checks       DEF MD5                           Equal to
=======================  ===========  ================================  ==================
``txseq``                29           58d92287645fb6b7083484ba22421656  run 007
``txseq_mask``           30           94a4d05132510444dcf6896b53f23b7c  run 010
``txseq_160``            29           6b06185e805c4613d2d401b15e1a1e79  run 013
``txseq_160_shot``       31           87aee3c9f717cb8a8661e9ef979c7dc2  run 015
``txseq_lp``             30           f208eabebf4655e369460ce080e64b0f  run 020
``txseq_compact``        30           ffa97ff30623dbd2efdfb03f831667e2  run 021
``txseq_bist``           30           209c8cc5ada66a437419b29d34486544  run 023
``txseq_dbuf``           30           de8f808533575ebf331fed73c622fe4c  run 026 (record)
=======================  ===========  ================================  ==================

Releases 1.1 to 1.4 were not rebuilt after the script changes of
release 1.7's trial and closure, and this call shows that they keep their
layouts. The clone has no lock folder beside it, so every level reported
the lock check as not applicable, and ``signoff lock`` passes in the
working tree. The release sign-off of ``txseq_dbuf`` compared its 27
recorded figures within 2% and judged both goals of its limits:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 762 s
           note: survivor 97 (control): u_seq.load_timing stuck at 1
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 887 s
   PASS  record       27 of 27 items passed, 0 s
   figures: ... bench_column_gap_cycles=320 ... bench_bist_cycles=6406 ... die_area_um2=3.8114e+06
     ... power_mw=49.199 ... setup_slack_ns=0.18173 hold_slack_ns=0.11794 ... workload_run_energy_nj=3364.3
   SIGNOFF PASS txseq_dbuf: 30 passed; not applicable: lock, frozen, rebuilt, levels

2. Own checks and the rest of the call
======================================

The own checks of all eight layouts passed, with the floorplan checks of
releases 1.3 to 1.7 and the strip crossings of releases 1.5 (at most
209), 1.6 (at most 202) and 1.7 (at most 336 against 1,465). For release
1.7 the scan flush went through the nine chains of 1,045 and 1,044 flops
on ``clk`` and 90 on ``pclk`` (3,263 shifts), and the clock tree and
clock-pin slew checks passed at every corner and mode. Its column frames
at one and three engines gave boundary gaps of 3,473, 2,193 and 1,873
cycles and 745, 320 and 320 cycles for 3, 7 and 8 rows, each equal to
max(320, L - 320 (R - 1)). Its scan shift left every SRAM unaccessed and
failed with one ``MEN`` gate removed (``dbuf-scan``), its twelve runs
passed from a random start in the four-state simulator, and its ordered
comparison with release 1.6 found all twelve runs equal and 8 of 12
different on the planted bank-select fault. The routed netlists of
releases 1.1 to 1.7 were proved equal to their RTL. The lock-step runs
of release 1.4 beside release 1.3 and of release 1.6 beside release 1.4
passed their twelve runs without a difference. The two sequential proofs
ran beside the sign-offs and both ended without an answer, release 1.4
against release 1.3 after 1,407.6 s and release 1.6 against release 1.4
after 1,373.1 s (exit 2, own jobs exit 0), so the call reported both as
open, as the README lists.

3. Not checked
==============

The items that the README lists as open stay open. For release 1.7 these
are mutant 97, which the mutants check simulates without the assertion
that catches it, the faults that need both ports of the surface store at
once, and the sequential proof against release 1.6, which was not run.
Later commits change documents, a report script and the SRAM models'
March bench of CI (commit 76de1a0), none of which this call reads.
