.. ---------------------------------------------------------------------------
.. 017_lp_baseline.rst  Release 1.4 baseline, power by unit and kind
.. ---------------------------------------------------------------------------

=====================================================
Run 017: release 1.4 baseline and its power breakdown
=====================================================

1. Baseline layout
==================

Release 1.3's RTL (the release 1.1 and 1.3 patches applied, nothing else)
was synthesized at 7.14 ns and laid out by the release 1.4 scripts in
release 1.0's outline with its pins and spare cells as the grade carries
them (``make lpbase-gds``, folder ``build/lpbase``, high synthesis effort,
release 1.0's clock-tree settings, no downsizing stage). The flow takes
about one minute on eight threads. One scan chain ended on a reset
synchronizer's first stage followed by its second, so the stitch script now
moves the first stage one place up in that case (release 1.0's DEF is
unchanged, MD5 58d92287645fb6b7083484ba22421656).

``signoff run signoff/txseq_lp.toml -D flow=build/lpbase/flow -D
design=eco/design_lpbase.json`` gave 28 checks passed, with the power goal
failing as expected and the record check failing only because the run was
not recorded:

.. code-block:: text

   FAIL  goals        4 of 5 items passed
           fail power_mw: 48.395 (at most 40)
   figures: bench_law_cycles=320 bench_column_cycles=2065 synth_cells=33258
     cell_area_um2=8.0921e+05 power_mw=48.395 setup_slack_ns=0.87917
     hold_slack_ns=0.10034 column_load_engine_cycles=4130

The record run (``-D variant=-base --record``, with the release 1.4 bench,
whose workload run is release 1.3's, and the planted late column wake
applied to release 1.3's RTL with ``-D src=build/shot/src``) gave the same
figures and wrote the ``txseq_lp-base`` rows of ``runs/signoff.csv``. Its
fault check was stopped by hand during the run, and a second run with
``--only faults`` passed (the fault is caught). Every check of the baseline
then passes but the power goal.

The workload power of the baseline is 48.40 mW, 1.3 mW above release 1.1's
47.1 mW (run 010), so the 40.0 mW goal asks for 8.4 mW, 17% of the
baseline. The power of the whole ``modes`` run on the same layout
(``signoff/txseq_lp_modes.toml --only power``) is 20.38 mW. It mixes
Hadamard and full-matrix laws with idle time and is given for information.

2. Power by unit and kind
=========================

``flow/power_table.py`` splits the sign-off run's per-instance power by
unit and by kind. A flip-flop's clock-pin share comes from a least-squares
fit per cell of internal power against clock-pin and output toggle rates
(19.5 fJ per clock-pin transition for ``sg13g2_sdfrbpq_1``), and the rest of
its power counts as data. Tree cells are found by tracing ``clk`` and
``pclk`` through repeaters and gates. Above the gates they form a unit of
their own, below a gate they join the gate's unit. Other cells without a
unit in their names take the unit of the nearest register, gate or macro
that they drive. "Clock runs" is the mean share of workload cycles in which
a unit's flip-flops see a clock edge, and "data moves" the mean share in
which a flip-flop's output changes. The table gives the workload run in mW.

==========================  =======  ======  ======  ======  ======  ======  ======  =====  =====  ====  ======  =====
Unit                        Total    Flop    Flop    Tree    Gates   SRAM    Comb    Flops  Gated  Free  Clock   Data
                                     clock   data                                                        runs %  moves %
==========================  =======  ======  ======  ======  ======  ======  ======  =====  =====  ====  ======  =====
couplant engines             14.242   6.956   2.374   3.104   0.011   0.000   1.798   2187   2154    33    59.2   10.2
table strips                 12.739   1.278   0.542   0.272   0.015  10.301   0.331    421    256   165    56.9   11.3
part engine and row file      1.456   0.603   0.332   0.219   0.138   0.000   0.165   2005   1989    16     5.5    0.7
lanes                         1.696   0.702   0.367   0.127   0.061   0.000   0.440    322    272    50    40.1   12.5
compare tree                  1.505   0.548   0.371   0.299   0.019   0.000   0.269    321    310    11    31.5   10.8
law buffer                    1.045   0.780   0.062   0.025   0.036   0.099   0.043    397    257   140    37.8    0.5
register file                 0.100   0.036   0.015   0.002   0.047   0.000   0.001    424    418     6     1.6    0.0
surface store                 0.953   0.637   0.080   0.000   0.000   0.210   0.026    119      0   119   100.0    4.6
sample pipe                   3.337   0.954   1.276   0.404   0.011   0.000   0.692    386    384     2    45.6   22.6
APB bridge                    0.174   0.161   0.011   0.000   0.000   0.000   0.003     88      0    88    99.0    0.5
sequencer                     4.581   3.156   0.318   0.862   0.011   0.000   0.234    747    348   399    80.6    2.8
reset synchronizers           0.017   0.015   0.002   0.000   0.000   0.000   0.000      4      0     4    99.5    0.0
spare cells                   0.000   0.000   0.000   0.000   0.000   0.000   0.000     62      0    62     0.0    0.0
clock tree above the gates    5.598   0.000   0.000   5.598   0.000   0.000   0.000      -      -     -       -      -
other                         0.950   0.000   0.000   0.000   0.000   0.000   0.950      -      -     -       -      -
All                          48.395  15.824   5.748  10.912   0.349  10.610   4.951
==========================  =======  ======  ======  ======  ======  ======  ======  =====  =====  ====  ======  =====

The four strips take 2.57 to 2.58 mW each, the surface store's SRAM 0.21 mW
and the law store 0.10 mW. The tree holds 2,156 buffers on ``clk`` (487
above the gates), 14 levels deep, with 198 mm of wire and an insertion
delay of 1.90 to 2.04 ns. "Other" is the cells that reach no register, gate
or macro (hold and repair buffers on port paths, ties, fill and taps).

Three facts decide the levers. Flip-flop clock pins take 15.8 mW and the
tree 10.9 mW, against 5.7 mW for all data in flip-flops. The sequencer,
surface store, table pin registers and law-buffer writer hold 661 free
flip-flops whose clock runs in every cycle while their outputs change in
under 3% of cycles (3.6 mW of flip-flop power). Inside the working engines
1,002 flip-flops are clocked in 58% of cycles with data that change in under
3% (the slowness delay lines of all three engines, 624 bits, the z side of
the couplant engines and the per-engine point and step registers).

3. Levers and estimates
=======================

Each line below gives the pool that a lever can stop, from the table and
the per-register activity of the same run, and the saving estimated from
the baseline alone. The RTL figures take the clock-pin power of the registers that
a gate can stop (5.47 uW for a flip-flop clocked in every cycle, scaled by
its clock share) and their share of the tree, and are upper bounds, since a
gate keeps clocking in the cycles where data move and its enable logic
costs power too. The two implementation levers were measured on the
baseline's placement at global route with the sign-off run's activity
(``flow/power_estimate.tcl``, within 3% of sign-off on the same layout).

====  ==============================================================  =========  =========
Line  Lever                                                           Pool (mW)  Estimate
====  ==============================================================  =========  =========
P1    Common gate above the 64 row-file entry gates                   0.45       0.45
P2    Common gate above the configuration registers' 22 gates         0.16       0.16
P3    Common gate above the 16 lane sum gates                         0.15       0.09
P4    Slowness delay lines, 624 bits in three engines                 2.0        2.0
P5    Constant-data registers in working engines (z side, per-        2.8        2.5
      engine point and step values, 622 bits)
P6    Free-running registers held for many cycles (sequencer, law     4.2        3.8
      writer, surface store, table pins; 661 bits under 3% data),
      tree leaves included
I1    Clock tree: leaf clusters up to 120 um, tree cells up to        1.9        1.9
      buf_8 below the root
I2    Downsizing after routing with 0.1 ns of setup kept              0.15       0.15
I3    Clock gates moved among their registers                         0.1        0.1
====  ==============================================================  =========  =========

The estimates add up to 11.2 mW. That is more than the 7.1 mW asked against
release 1.1 and the 8.4 mW needed from this baseline, but the RTL lines are
upper bounds, and the goal holds only if about three quarters of their pools
are stopped. I3 is small on the baseline and is judged again once the RTL
adds gates.

The floor at this workload is about 32 mW: the six SRAMs (10.6 mW), the
sample pipe, which the imager's schedule fixes (3.3 mW), data in flip-flops
(5.7 mW) and combinational cells (5.0 mW), the clock pins of registers
whose data move (about 4 mW) and the tree that reaches them (about 4 mW).

Left alone as planned: the SRAMs and their pins, operand isolation of beats
without a candidate, the two sample-bus stages, the APB bridge on ``pclk``
(0.17 mW) and leakage (11 uW).
