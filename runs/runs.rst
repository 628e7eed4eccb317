.. ---------------------------------------------------------------------------
.. runs.rst  Table of implementation runs of txseq
.. ---------------------------------------------------------------------------

=========================
TXSEQ implementation runs
=========================

1. Run table
============

Each row is one run of the flow that decided something. Timing is at the slow
corner (``slow_1p08V_125C``) with 5% OCV and the specification's uncertainty.
Figures before the clock tree use ideal clocks. A dash marks a figure that the
stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 229b984
     - synthesis, engine count 1, 2, 3
     - \+0.13 (estimate, N = 2)
     - 0
     - \-
     - \-
     - \-
     - 597,769 (N = 2)
     - ``001_first_synthesis.rst``
   * - 002
     - bed7198
     - detailed placement
     - \+0.65
     - 0
     - \-0.56 (ideal clocks)
     - \-
     - \-
     - 1,210,748 with macros
     - ``002_first_placement.rst``
   * - 003
     - 229b984
     - detailed placement
     - \+0.49
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``002_first_placement.rst``
   * - 004
     - c36990b
     - whole sign-off
     - \+0.703
     - 0
     - \+0.058
     - 0
     - 0
     - 779,200
     - ``004_first_signoff.rst``
   * - 005
     - d83f4a6
     - whole sign-off, SIGNOFF PASS
     - \+0.911
     - 0
     - \+0.058
     - 0
     - 0
     - 780,457
     - ``005_signoff_pass.rst``
   * - 006
     - 41d5953
     - whole sign-off with the outline goal, SIGNOFF PASS
     - \+0.911
     - 0
     - \+0.058
     - 0
     - 0
     - 780,457
     - ``006_outline_goal.rst``
   * - 007
     - 1914b50
     - whole sign-off, sign-off's RC corners in the flow, SIGNOFF PASS
     - \+0.851
     - 0
     - \+0.101
     - 0
     - 0
     - 782,885
     - ``007_rc_corners.rst``
   * - 008
     - 9ff8473
     - release 1.0, ``make signoff`` with the release bars in a clean clone, SIGNOFF PASS
     - \+0.851
     - 0
     - \+0.101
     - 0
     - 0
     - 782,885
     - ``008_release.rst``
   * - 009
     - 6ec1a5c
     - release 1.1 element-mask ECO on the 1.0 database, whole sign-off of ``txseq_mask`` with ``--record``, SIGNOFF PASS
     - \+0.840
     - 0
     - \+0.101
     - 0
     - 0
     - 799,158
     - ``009_mask_eco.rst``
   * - 010
     - 39f41b5
     - release 1.1 ECO with release nets kept within fanout, whole sign-off of ``txseq_mask`` with ``--record``, SIGNOFF PASS
     - \+0.579
     - 0
     - \+0.101
     - 0
     - 0
     - 799,147
     - ``010_mask_eco_taps.rst``
   * - 011
     - c83e1a6
     - release 1.1, ``make signoff`` with the release bars in a clean clone, SIGNOFF PASS for ``txseq`` and ``txseq_mask``
     - \+0.579 (1.1), +0.851 (1.0)
     - 0
     - \+0.101
     - 0
     - 0
     - 799,147 (1.1)
     - ``011_release_1_1.rst``
   * - 012
     - 6237d06
     - 160 MHz grade (``txseq_160``) through clock tree and global route at 6.25 ns; trial detailed route and layout checks
     - \+0.008 at global route (+0.212 on the trial route)
     - 0
     - \+0.087 (+0.099 on the trial route)
     - 0 (138 edges over the derated capacity)
     - 0 (trial route)
     - 806,793 at global route
     - ``012_g160_trial.rst``
   * - 013
     - d1d5100
     - 160 MHz grade with spare cells, synthesized at high effort, routed with the ECO repair stage, whole sign-off (``signoff/txseq_160.toml --record``) SIGNOFF PASS
     - \+0.336
     - 0
     - \+0.095
     - 0 (no edge over the derated capacity)
     - 0
     - 809,504
     - ``013_g160_signoff.rst``
   * - 014
     - 0e58da0
     - release 1.2, ``make signoff`` with the release bars in a clean clone, SIGNOFF PASS for ``txseq``, ``txseq_mask`` and ``txseq_160``
     - \+0.336 (1.2), +0.579 (1.1), +0.851 (1.0)
     - 0
     - \+0.095 (1.2), +0.101 (1.0, 1.1)
     - 0
     - 0
     - 809,504 (1.2)
     - ``014_release_1_2.rst``
   * - 015
     - 92ba810
     - release 1.3 shot index as a metal-only ECO on the grade (37 spare cells, 81 nets rerouted, Metal1 to Metal5 and Via1 to Via4), whole sign-off of ``txseq_160_shot``
     - \+0.341
     - 0
     - \+0.095
     - \-
     - 0
     - 809,504
     - ``015_shot_eco.rst``
   * - 016
     - adb76ab
     - release 1.3, ``make signoff`` with the release bars in a clean clone, SIGNOFF PASS for ``txseq``, ``txseq_mask``, ``txseq_160`` and ``txseq_160_shot``
     - \+0.341 (1.3), +0.336 (1.2), +0.579 (1.1), +0.851 (1.0)
     - 0
     - \+0.095 (1.2, 1.3), +0.101 (1.0, 1.1)
     - \-
     - 0
     - 809,504 (1.2, 1.3)
     - ``016_release_1_3.rst``
   * - 017
     - 1f9fdef
     - release 1.4 baseline, release 1.3's RTL at 7.14 ns with spare cells, whole sign-off of ``txseq_lp-base`` (only the power goal failing, 48.40 mW), power by unit and kind
     - \+0.879
     - 0
     - \+0.100
     - \-
     - 0
     - 809,210
     - ``017_lp_baseline.rst``
   * - 018
     - bbb9b5a
     - release 1.4 power patch, leaf clusters of 120 um, tree cells up to buf_8, downsizing after routing, whole sign-off of ``txseq_lp`` (37.00 mW)
     - \+0.136
     - 0
     - \+0.111
     - \-
     - 0
     - 797,538
     - ``018_lp_signoff.rst``
   * - 019
     - ebdd9ee
     - first release run of 1.4, five levels SIGNOFF PASS, the own clock-slew check failing at clock gates on the 120 um leaves; leaf clusters back to 60 um
     - \+0.136 (1.4)
     - 0
     - \+0.111 (1.4)
     - \-
     - 0
     - 797,538 (1.4)
     - ``019_lp_release_try.rst``
   * - 020
     - 1f05083
     - release 1.4, ``make signoff`` with the release bars in a clean clone, SIGNOFF PASS for the five levels with own checks, engines, equivalences and lock-step run (rest of the run repeated after a full disk)
     - \+0.109 (1.4)
     - 0
     - \+0.113 (1.4)
     - \-
     - 0
     - 805,712 (1.4)
     - ``020_release_1_4.rst``
   * - 021
     - 6b1418b
     - release 1.5 arrangements (two rows of two, one column of two pairs) to global route, the column signed off with the record (SIGNOFF PASS, 37.21 mW), SRAM clock branches ending at the pin
     - \+0.118 (1.5)
     - 0
     - \+0.114 (1.5)
     - 1 edge (column), 978 and 995 edges (rows)
     - 0
     - 798,354 (1.5)
     - ``021_compact_floorplans.rst``
   * - 022
     - 55aa852
     - release 1.5, ``make signoff`` with the release bars in one call in a clean clone, SIGNOFF PASS for the six levels with own checks, engines, equivalences and lock-step run, DEFs of 1.0 to 1.4 unchanged
     - \+0.118 (1.5)
     - 0
     - \+0.114 (1.5)
     - \-
     - 0
     - 798,354 (1.5)
     - ``022_release_1_5.rst``
   * - 023
     - acea1c3
     - release 1.6 self-test in release 1.5's slot, first sign-off mended (gate-level fault planting, rst_n port buffer, start-in-drain fault), strip mask register reworked after the proof against release 1.4, record (SIGNOFF PASS, 37.07 mW, 6,406 test cycles)
     - \+0.134 (1.6)
     - 0
     - \+0.118 (1.6)
     - 1 edge
     - 0
     - 842,103 (1.6)
     - ``023_bist_signoff.rst``
   * - 024
     - 7b35498
     - release 1.6, ``make signoff`` with the release bars in one call in a clean clone after the disk check, SIGNOFF PASS for the seven levels with own checks, engines, equivalences and both lock-step runs, DEFs of 1.0 to 1.5 unchanged, both RTL proofs open
     - \+0.134 (1.6)
     - 0
     - \+0.118 (1.6)
     - \-
     - 0
     - 842,103 (1.6)
     - ``024_release_1_6.rst``
   * - 025
     - 1c1f0b5
     - release 1.7 double-buffered table, trial layout in the pairs arrangement on its own outline (2,302.08 x 1,655.64 um), first whole sign-off mended (design check, record), RTL frozen at a4916a2, record (SIGNOFF FAIL on an energy goal that the limits had named after the power check's own figure; 28 checks pass, 49.44 mW, 3,381 nJ, column gap 320 cycles)
     - \+0.306 (1.7)
     - 0
     - \+0.093 (1.7)
     - 0
     - 0
     - 924,950 (1.7)
     - ``025_dbuf_trial.rst``
   * - 026
     - 278adca
     - release 1.7 closure: surface store ports alternating by operation in the self-test (D5), energy and outline goals (D6), last hold repair on the fast corner without coupling, record (SIGNOFF PASS, 29 checks, 49.20 mW, 3,364 nJ, column gap 320 cycles)
     - \+0.182 (1.7)
     - 0
     - \+0.118 (1.7)
     - 0
     - 0
     - 928,358 (1.7)
     - ``026_dbuf_closure.rst``
   * - 027
     - f5af2dd
     - release 1.7: make signoff SIGNOFF_FLAGS=--release in a clean clone, SIGNOFF PASS for all eight levels, DEF MD5s of releases 1.0 to 1.6 unchanged and release 1.7's equal to run 026, 3 h 5 min
     - \+0.182 (1.7)
     - 0
     - \+0.118 (1.7)
     - 0
     - 0
     - 928,358 (1.7)
     - ``027_release_1_7.rst``
   * - 028
     - fe81d61
     - release 1.7 with ``srf_ready`` from the next value of ``STATUS.busy`` (1 in the first cycle with busy at 0), new phase ``+dbuf=ready``, planted fault ``ready_late``, layout rebuilt, record (SIGNOFF PASS, 29 checks, 49.62 mW, 3,393 nJ, column gap 320 cycles)
     - \+0.282 (1.7)
     - 0
     - \+0.110 (1.7)
     - 0
     - 0
     - 924,834 (1.7)
     - ``028_dbuf_ready.rst``
   * - 029
     - e18f986
     - release 1.7: signoff run signoff/txseq_dbuf.toml --release in a clean clone with the level's own checks, DEF MD5 equal to run 028
     - \+0.282 (1.7)
     - 0
     - \+0.110 (1.7)
     - 0
     - 0
     - 924,834 (1.7)
     - ``029_release_1_7.rst``
