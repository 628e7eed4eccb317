.. ---------------------------------------------------------------------------
.. 018_lp_signoff.rst  Release 1.4 power patch, layout levers and sign-off
.. ---------------------------------------------------------------------------

==========================================================
Run 018: release 1.4, power patch, layout levers, sign-off
==========================================================

1. RTL patch
============

``eco/txseq_lp_rtl.patch`` adds 54 clock gates and 24 flip-flops to release
1.3's RTL, each change on a line of run 017's lever table (TXSEQ
Specification, Section 14.2): common gates above the row-file, register-file
and lane families (P1 to P3, and P7 above the law buffer's mask gates), a
gate on each slowness line (P4), gates on the z side, steps, bases, element
z, window registers and the surface point that open only while their input
moves (P5), and 32 gates that take the load condition of 683 held bits of
the sequencer, law writer, surface store and table pins (P6). The
synthesized netlist has 32,118 cells against 33,258 for the baseline. On the
way the slowness-line assertion fired in the four-state simulator, because
the settle counter's reset value did not cover an unknown stage 0, and the
counter was fixed. One gate for each law bank left the bank records as
memories that sign-off's rtl check could not pair, and one gate for both
banks replaced them.

2. Layout levers
================

Three levers of the implementation were tried on the baseline's placement,
judged at global route with the sign-off run's activity
(``flow/power_estimate.tcl``), and then measured on layouts.

Leaf clusters. Release 1.0's tree fills leaf clusters to at most 60 um
across, so most leaves drove four or five registers (fanout histogram 4:433,
5:410 of 2,156 buffers). At 120 um the tree of the baseline held 1,469
buffers in 11 levels, and the estimate fell by 1.5 mW at global route; at
200 um it fell by 1.3 mW with 199 ps of skew. 120 um was kept for this run
and dropped in run 019.

Tree cells. Without ``sg13g2_buf_16`` below the root the baseline's tree
held 1,664 buffers, 15 levels, with 0.4 mW less at global route, and the
hold buffers at the tree stage fell from 278 to 203. Kept. A slew aim of
0.25 ns stopped the SRAM clock script, which found no tap early enough, and
was dropped, and the non-default rule of the trunk changed nothing.

Downsizing. ``flow/power_recover.tcl`` (stage ``10_power``) downsizes cells
on paths with slack on the routed database with 0.1 ns of setup kept and
routes the touched nets again. On the baseline it resized 1,871 cells and
saved 0.15 mW of combinational power. Mending hold after the downsizing left
28 ps of setup on release 1.4, so the stage mends hold to 0.12 ns first,
which holds the flow's 0.1 ns margin after the final extraction, then
downsizes, then mends any end left under 0.1 ns.

Gates among their registers (``CTS_GATES_AT_SINKS``) moved each clock gate
to the middle of its registers before the tree. It saved 0.1 mW on the
baseline and 0.1 mW on release 1.4 at global route and raised the skew by
35 to 40 ps, so it was dropped and stays off.

3. Levers measured on layouts
=============================

Each lever was measured alone on a layout and signed off for power at the
workload (``--only power``), with the results below. "Implementation" is
the baseline's RTL with the three kept layout settings (``make
lpimpl-gds``), and "RTL" is the patched RTL with the baseline's layout
settings (``make lprtl-gds``).

==========================  ===========  ==========  =======================
Layout                      Power (mW)   Change      Sign-off run
==========================  ===========  ==========  =======================
Baseline (run 017)          48.395       \-          ``txseq_lp-base``
Implementation levers       46.407       -1.988      ``lever-impl``
RTL patch                   37.903       -10.492     ``lever-rtl``
Release 1.4, both           37.002       -11.393     ``txseq_lp``
==========================  ===========  ==========  =======================

The implementation levers save less on the patched RTL (0.9 mW), since the
RTL patch has already taken the free registers off the tree above the
gates. Over the ``modes`` run the power fell from 20.38 mW to 14.28 mW, as
the common gates and held registers stop the tree and clock pins that run
while the engines are idle.

4. Power by unit and kind
=========================

The table gives the workload power of the baseline and release 1.4 by unit,
with release 1.4's split by kind and its flip-flops (``make power-table``).

==========================  ========  ========  =======  ======  ======  ======  ======  ======  ======  =====  =====  ======
Unit                        Baseline  1.4       Change   Flop    Flop    Tree    Gates   SRAM    Comb    Gated  Free   Clock
                            (mW)      (mW)      (mW)     clock   data                                    flops  flops  runs %
==========================  ========  ========  =======  ======  ======  ======  ======  ======  ======  =====  =====  ======
couplant engines              14.242    11.494   -2.748   5.065   2.202   2.436   0.028   0.000   1.763   2200      0    42.4
table strips                  12.739    12.573   -0.166   0.786   0.604   0.433   0.058  10.311   0.381    402     19    34.5
part engine and row file       1.456     1.091   -0.365   0.404   0.311   0.200   0.019   0.000   0.158   2012      0     3.6
lanes                          1.696     1.769   +0.073   0.522   0.384   0.397   0.045   0.000   0.421    322      1    29.3
compare tree                   1.505     1.426   -0.079   0.531   0.360   0.256   0.019   0.000   0.259    316      5    30.2
law buffer                     1.045     0.506   -0.539   0.270   0.047   0.043   0.016   0.099   0.031    365     32    12.4
register file                  0.100     0.054   -0.046   0.036   0.009   0.004   0.003   0.000   0.001    418      6     1.6
surface store                  0.953     0.632   -0.321   0.267   0.063   0.056   0.011   0.210   0.025     81     39    40.4
sample pipe                    3.337     2.868   -0.469   0.974   1.203   0.348   0.011   0.000   0.332    384      2    45.6
APB bridge                     0.174     0.174   +0.000   0.162   0.010   0.000   0.000   0.000   0.003      0     88    99.0
sequencer                      4.581     1.618   -2.963   0.820   0.244   0.315   0.060   0.000   0.179    692     57    20.2
reset synchronizers            0.017     0.017   -0.000   0.015   0.002   0.000   0.000   0.000   0.000      0      4    99.5
clock tree above the gates     5.598     1.855   -3.743   0.000   0.000   1.855   0.000   0.000   0.000      -      -       -
other                          0.950     0.925   -0.025   0.000   0.000   0.000   0.000   0.000   0.925      -      -       -
All                           48.395    37.002  -11.393   9.853   5.438   6.344   0.269  10.621   4.478
==========================  ========  ========  =======  ======  ======  ======  ======  ======  ======  =====  =====  ======

By kind, flip-flop clock pins fell from 15.82 to 9.85 mW, the tree from
10.91 to 6.34 mW, the gates from 0.35 to 0.27 mW, data in flip-flops from
5.75 to 5.44 mW and combinational cells from 4.95 to 4.48 mW. The SRAMs
stayed at 10.6 mW. Against run 017's estimates, the RTL lines gave 10.5 mW
of the 10.9 mW estimated, the tree above the gates carrying most of the
difference (3.7 mW where 0.8 mW was counted for P6's leaves), and the
engines less than estimated (2.7 mW against 4.5 mW for P4 and P5), since
their gates open whenever the slowness or a z input moves and the engine
clock itself still runs in 42% of cycles. The lanes gained 0.07 mW: their
sum clock now passes one more gate level.

5. Sign-off
===========

``signoff run signoff/txseq_lp.toml --record`` on the layout of ``make
lp-gds`` (DEF MD5 beff919b4b7a3ed4a5b1a7113127ba57) gave:

.. code-block:: text

   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed, 1527 s
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=32118 cell_area_um2=7.9754e+05 power_mw=37.002
     setup_slack_ns=0.13624 hold_slack_ns=0.11137 bench_law_cycles=320
     column_load_engine_cycles=4130
   SIGNOFF PASS txseq_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

The planted late column wake (``eco/faults/txseq_lp_late_wake.patch``) was
caught. The drop is 0.073% (0.88 mV), the sign-off clock-pin slew 58 ps, the
port skew 0.082 ns and the register clock skew 0.255 ns. The tree holds
1,815 buffers in 11 levels with 208 mm of wire and 1.90 to 2.06 ns of
insertion delay, against 2,156 buffers, 14 levels, 198 mm and 1.90 to
2.04 ns for the baseline. The downsizing stage resized 1,777 cells and added
221 hold buffers. Coverage was 99.87% of lines and 98.74% of branches.
Six mutants survived: 18, 28, 93 and 96 in release 1.3's sequencer logic,
and 103 and 104 in new enables of the sequencer. Mutant 103 drops the three
cycles after a column step from the window gate, and mutant 104 holds the
block gate open, which changes power alone.

The lock-step run of the final RTL beside release 1.3's (``make -f
tools/sim.mk lockstep LP=1``) passed all 12 bench runs with no difference at
an output port or SRAM input. The equivalence tool's sequential proof of the
two RTLs (``make lp-rtl-equiv``) gave no answer on the patch as of commit
4755df6: the budget of 1,500 s ran out with no relation found between the
registers, and 208 of release 1.3's clock-gate latches had no partner. Two
looser settings also ended without an answer. The item stays open, and the
lock-step run stands in. It cannot stand in ``signoff/pending``, because the
locked ``tb/pending`` is the project's one list of open items and keeps its
single locked row, so the README lists it and ``make signoff`` reports it as
open when the tool ends without an answer.

The first release run found the own clock-slew check failing on this
layout at clock-gate pins on long leaves, and the released layout keeps
release 1.0's leaf clusters of 60 um (run 019).
