.. ---------------------------------------------------------------------------
.. 005_signoff_pass.rst  Whole sign-off run on the final layout
.. ---------------------------------------------------------------------------

=====================================
Run 005: whole sign-off, SIGNOFF PASS
=====================================

1. Run
======

``signoff run signoff/txseq.toml --record`` was run in full on the routed
layout of commit d83f4a6, with the RTL frozen at commit 03cc6c6. It took
23 minutes on ten cores and gave SIGNOFF PASS with 29 checks passed. Frozen,
rebuilt, levels and faults had nothing to judge, and record wrote the figures
to ``runs/signoff.csv`` (this run sets the reference).

Between run 004 and this run the layout changed in four ways. Each
``scan_out`` is gated with ``scan_en`` and buffered at its port. The SRAM
clock taps were split to stay under the fanout limit of 8. Partial placement
blockages of 30% density hold engine logic out of the rows beside the south
strips and the top of the centre gap. The drop analysis is fed at the assumed
crossings of the chip's TopMetal2 straps with the block's TopMetal1 pins
(``signoff/txseq_power.toml``).

The verdict lines of the run were::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  bench        13 of 13 items passed, 40 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    9 of 9 items passed, 57 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  macros       11 of 11 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  corners      12 of 12 items passed, 120 s
    PASS  slack        39 of 39 items passed, 120 s
    PASS  power        4 of 4 items passed, 234 s
    PASS  constrained  19 of 19 items passed, 236 s
    PASS  clocks       16 of 16 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 236 s
    PASS  sdc          23 of 23 items passed, 236 s
    PASS  gatesim      18 of 18 items passed, 239 s
    PASS  routing      6 of 6 items passed, 295 s
    PASS  rtl          7 of 7 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 372 s
    PASS  ir           2 of 2 items passed, 387 s
    PASS  lvs          11 of 11 items passed, 397 s
    PASS  drc          3 of 3 items passed, 1384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Figures
==========

The table compares the main figures of run 004 and this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - setup slack, slow corner (ns)
     - \+0.703
     - \+0.911
   * - hold slack, fast corner (ns)
     - \+0.058
     - \+0.058
   * - clock latency, clk at slow (ns)
     - 1.69
     - 1.66
   * - clock skew (ns)
     - 0.225
     - 0.182
   * - port skew (ns)
     - 0.101
     - 0.075
   * - clock-pin slew, typical (ps)
     - 55
     - 55
   * - placed cells, fill excluded
     - 41,240
     - 40,825
   * - cell area (um2)
     - 779,200
     - 780,457
   * - utilization
     - 49.4%
     - 49.4%
   * - wire length (m)
     - 2.38
     - 2.40
   * - power, workload (mW)
     - not measured
     - 46.8
   * - static IR drop
     - not measured
     - 0.073% (0.87 mV)
   * - mutants caught, all and control
     - 83%, 80%
     - 97%, 85%
   * - RTL lines and branches covered
     - 99.9%, 98.7%
     - 99.9%, 98.7%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

3. Project checks
=================

``make -k own-checks`` passed on the same layout: nine chains of 892, 891 and
90 flops flushed with 18,022 samples, control outputs known after reset on
the RTL, synthesized and final netlists, register skew within 300 ps at the
typical corner, no TopMetal2 shape in the GDS, and two ``clk`` flops on every
sample-bus bit. No SDC sets a clock-path slew limit, so the slew script
measured nothing. ``make engines`` gave 4,113, 4,130 and 4,155 engine-cycles
at one, two and three engines and a law period of 320 cycles.

4. What was not checked
=======================

The kit's density rules were not run (the DRC check notes it). The three SPEF
corners come from one nominal extraction, scaled by sign-off for its own
corners. The drop figure rests on assumed TopMetal2 straps every 120 um. Hold
slack at the fast corner is thin (+0.058 ns, on ``scan_in`` into the first
flop of a chain in function mode).

5. Rebuild from a clean checkout
================================

``make signoff`` was then run in a fresh clone of commit ff0e15e, which has
the same flow inputs. It rebuilt the macro from synthesis to GDS in the clone
and gave SIGNOFF PASS with 30 checks passed, record included (all 21 recorded
figures within 2% of ``runs/signoff.csv``). The project's own checks and the
engine-count runs passed in the same call, and make exited 0 after 27 minutes.
