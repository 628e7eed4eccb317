.. ---------------------------------------------------------------------------
.. 029_release_1_7.rst  Release 1.7, release sign-off of txseq_dbuf
.. ---------------------------------------------------------------------------

=============================================================
Run 029: release 1.7, release sign-off of txseq_dbuf
=============================================================

1. Run
======

In a clean clone of commit e18f986, which is commit fe81d61 of run 028
with that run's record row in ``runs/signoff.csv`` and the later CI and
comparison changes, ``build/`` was linked to an empty folder. The level was
built with ``make dbuf-synth dbuf-gds`` (162 s), signed off with
``signoff run signoff/txseq_dbuf.toml --release`` and followed by the
level's own checks as ``make signoff`` runs them. The whole took 2,399 s
and every step passed. The final DEF's MD5 is
174417ead31dd1369a80bc39f4ddf272, equal to run 028's. The clone has no
lock folder beside it, so the lock check was not applicable, and
``signoff lock`` passes in the project's tree.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 865 s
           note: survivor 97 (control): u_seq.load_timing stuck at 1
   PASS  faults       9 of 9 items passed, 569 s
   PASS  record       27 of 27 items passed, 0 s
   figures: ... synth_cells=37691 ... power_mw=49.62 setup_slack_ns=0.28187 hold_slack_ns=0.11033 ... workload_run_energy_nj=3393.1
   SIGNOFF PASS txseq_dbuf: 30 passed; not applicable: lock, frozen, rebuilt, levels

2. Own checks
=============

The steps after the sign-off and their results are listed below.

==============================================================  ===========================================================
Step                                                            Result
==============================================================  ===========================================================
``make -k dbuf-own-checks``                                     nine chains (1,045 x 3, 1,044 x 5, 90 flops), 3,263
                                                                shifts; reset X check on RTL, synthesis and final
                                                                netlists; clock tree at slow and typical; clock-pin slew
                                                                at three corners in both modes, worst 0.205, 0.127 and
                                                                0.096 ns against 0.230, 0.150 and 0.100 ns; TopMetal2;
                                                                sample path of 193 bits
``make dbuf-floorplan-check``                                   146 checks, at most 332 nets past a strip row against 1,465
``make -f tools/sim.mk dbuf-engines``                           column gaps 3,473, 2,193 and 1,873 cycles at one engine and
                                                                745, 320 and 320 at three, each max(320, L - 320 (R - 1))
``make -f tools/sim.mk dbuf-scan``                              SRAM access counts judged, missing ``MEN`` gate caught
``make -f tools/sim.mk poppy-random DBUF=1``                    12 of 12 runs pass from a random start
``make -f tools/dbuf_compare.mk dbuf-compare``                  12 of 12 runs equal, ``+dbuf=ready`` phase left out
``make -f tools/dbuf_compare.mk dbuf-compare-fault``            8 of 12 runs differ on the planted bank select
``make dbuf-final-equiv``                                       routed netlist equivalent to the RTL (exit 0)
``make dbuf-own-views dbuf-pins``                               LEF of 571 ports as placed; 571 pins with release 1.0's
                                                                edges, layers and order in the outline
==============================================================  ===========================================================

CI ran beside this run in another clean clone of the same commit with an
empty HOME and passed in 845 s, its four chains taking 799, 793, 821 and
697 s.

3. Not checked
==============

Releases 1.0 to 1.6 were not signed off again. Their RTL, constraints and
layout scripts are unchanged since their release call (run 027), and the
changes since then touch the Makefile's CI target and comments, the
ordered comparison and release 1.7's own files. The items that the README
lists as open stay open. The fast-corner clock-pin slew of the own check
is 4 ps under its bar of 0.100 ns, on a capture gate of bank 1 strip 2.
