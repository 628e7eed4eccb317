.. ---------------------------------------------------------------------------
.. 025_dbuf_trial.rst  Release 1.7 trial layout and first sign-off
.. ---------------------------------------------------------------------------

==========================================================
Run 025: release 1.7 double-buffered table, trial layout
==========================================================

1. Run
======

Release 1.7 is release 1.6's patched copy with the model, RTL and bench
patches ``eco/txseq_dbuf_*.patch`` (``make dbuf-src``). It was synthesized
at 7.14 ns (high effort) with the two-port surface store's views
(``SRAM_2P``), laid out on the outline of TXSEQ Specification, Section
17.10, in the ``pairs`` arrangement of Section 17.11 (``make dbuf-gds``,
2 min 41 s on eight threads), and signed off with
``signoff/txseq_dbuf.toml``. A first whole sign-off at commit 65ca303 found
three failures, mended below. The recorded run, ``signoff run
signoff/txseq_dbuf.toml --record`` in a clean clone of commit 1c1f0b5 with
the kit's extra DRC rules, took 36 minutes. It passed 28 checks and failed
only the goals, on an energy goal that the limits had named after one of
the power check's own figures (Section 3). The RTL of this run is frozen (TXSEQ Specification, Section
17.12).

2. Faults found and mended
==========================

The steps from the first RTL to the recorded run are listed below.

==================  ====================================================  ==========================================
Found by            Cause                                                 Fix
==================  ====================================================  ==========================================
bench, stall phase  The swap waited for a free law-buffer bank, so after  The swap waits only for the load, the
                    a pulser stall column 2 came 1,105 cycles after       first row's fill and the previous
                    column 1 instead of 320.                              column's last compare (commit 987601c).
routed timing       One bank register drove the 256 selects of four       One copy of the bank bit for each index
                    channels through 2.2 ns of buffers (+0.21 ns, the     (commit e608792). Through the copies the
                    layout's worst path).                                 worst setup slack is now +0.824 ns.
design check        ```ifdef SYNTHESIS`` around the flags that start the  Plain registers that only assertions read,
                    checks at the first reset, a tool switch in the RTL.  and hierarchical names inside the
                                                                          assertions (commit a4916a2).
goals               The limits named the energy goal's formula            The limits of release 1.7 name the goal
                    ``workload_energy_nj``, a figure that the power       ``workload_run_energy_nj`` (Section 3).
                    check reports itself ("already a figure").
record              No row of the level in ``runs/signoff.csv``.          This run, with ``--record``.
==================  ====================================================  ==========================================

3. Results
==========

The recorded run's figures are set against release 1.6's (run 023) below.

=========================================  ================  ==================
Figure                                     Release 1.6       Release 1.7
=========================================  ================  ==================
Die                                        1,716.00 x        2,302.08 x
                                           1,224.72 um       1,655.64 um
Cells of the netlist (sign-off count)      34,631            37,715
Flip-flops                                 7,787             8,445
Placed cells, fill aside                   -                 49,530
Utilization, routed                        65.2%             49.2%
Nets past a strip row, at most             202 (of 300)      375 (of 1,465)
Wire length                                2,463 mm          3,189 mm
Power at the workload, typical             37.07 mW          49.44 mW
Workload window                            94,086 ns         68,382 ns
Workload energy                            3,488 nJ          3,381 nJ
Setup slack, slow corner                   +0.134 ns         +0.306 ns
Hold slack, fast corner                    +0.118 ns         +0.093 ns
Static drop at the workload                0.109%            0.081%
Register clock skew, port skew             0.252, 0.131 ns   0.303, 0.137 ns
Law period, column gap (workload_deep)     320, -            320, 320 cycles
Self-test cycles, start to done            6,406             6,406
=========================================  ================  ==================

The run's verdict lines, shortened, were these::

   PASS  slack        39 of 39 items passed, 433 s
   PASS  bench        16 of 16 items passed, 501 s
   PASS  lvs          12 of 12 items passed, 615 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1626 s
   ERROR goals        4 of 5 items passed, 0 s
           error workload_energy_nj: workload_energy_nj is already a figure; give the formula another name
   PASS  faults       6 of 6 items passed, 347 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL txseq_dbuf (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, record

The lock check is not applicable in a clone outside the project's
workspace, and ``signoff lock`` passes in the project's tree.

The energy goal of the level (power at the typical corner times the
workload run's window, at most 3,750 nJ) was refused with
"workload_energy_nj is already a figure; give the formula another name".
The limits had given the goal's formula the name of a figure that the
power check reports itself (3,380.6 nJ here), and the goals check is right
to refuse a second meaning for one name. The command was not at fault. A
copy of the configuration outside the repository, with the goal's figure
renamed, passed all five goals with the same 3,389.9 nJ as the power
check on the layout of commit 65ca303. The limits of release 1.7 now name
the goal ``workload_run_energy_nj`` and hold the outline as the goal
``die_area_um2``. The own stand-in that this run used (an energy script
over the run's figures) is retired, since the sign-off judges the goal.

The worst paths of the recorded layout (``make worst-paths``) are these::

   func slow_1p08V_125C setup: slack +0.306 ns, group clk
     from u_seq.couplant[1].u_engine.mag_x[1]$_DFF_P_
     to   u_seq.couplant[1].u_engine.cross_x[17]$_DFF_P_
     launch clock 2.333 ns, data 6.140 ns (cells 6.084 in 26 stages, wires 0.056), capture clock 2.065 ns
   func fast_1p32V_m40C hold: slack +0.093 ns, group clk
     from smp_in_data[67]
     to   u_sample.mid_data[67]$_DFF_P_

The worst setup path lies inside a couplant engine, as in release 1.6
inside logic depth. The worst hold end is a first sample stage fed from
its pin, 0.007 ns under the flow's repair margin of 0.1 ns. The paths
from the capture registers to the lanes, through the bank select, have
+1.257 ns of setup slack at the slow corner and +0.126 ns of hold slack
at the fast corner (``PATHS_THROUGH='u_table.bank*.strip*.capture_q*'
PATHS_TO='lane*'``).

4. Checks beside the sign-off
=============================

On commit a4916a2 and later, in the main tree:

- The ordered comparison with release 1.6 (``make -f tools/dbuf_compare.mk
  dbuf-compare``) compared all twelve bench runs equal in 167 s, and the
  planted bank-select fault made 8 of them differ (``dbuf-compare-fault``).
  Law words are compared in order between core resets, sample-bus words
  cycle for cycle over the span both runs cover outside reset windows, and
  each register's distinct read values in order. ``STATUS``'s law_ready
  and drain_busy bits, its point count while a surface loads, the bank 1
  and surface bits of ``BIST_STATUS`` in runs with faults there, and law
  words from a scan shift to the next core reset are not compared.
- ``make -f tools/sim.mk poppy-random DBUF=1``: all twelve runs pass from a
  random start, exit 0.
- ``make -f tools/sim.mk dbuf-engines``: the column frames at one and three
  engines pass with boundary gaps of 3,473, 2,193 and 1,873 and of 745, 320
  and 320 cycles for 3, 7 and 8 rows, each equal to G(R).
- ``make -f tools/sim.mk dbuf-scan``: no SRAM access in 640 cycles of scan
  shift, and the missing scan gate of the surface store's port B gives 56.
- ``make dbuf-floorplan-check`` on the recorded layout: 146 floorplan
  checks pass, and the strip rows carry 102, 286, 375 and 226 nets against
  the ceiling of 1,465.
- CI (``.ci/run``) passed at commit 1c1f0b5 in 1,480 s in a clean clone
  with an empty HOME.

The sign-off drew 30 mutants over all modules and caught 29, and 19 of 20
in control logic. Mutant 22 holds bit 0 of couplant engine 1's element x
at 1. It shows only with an odd pitch from an even ``ELEM_X0``, on the one
element whose position lies one unit under a rounding step, and no bench
case had both (``focal_round`` has an odd pitch from an odd ``ELEM_X0``).
The case ``odd_pitch`` (commits 1fe7cae to 2994291, in the mask_registers
run) moves law 0's word of element 53 from 893 to 891 under that fault,
and ``signoff run signoff/txseq_dbuf.toml --only design,bench,mutants``
at commit 2994291 caught 30 of 30 over all modules and 19 of 20 in control
logic. Mutant 97 holds ``u_seq.load_timing`` at 1, which leaves the load
counter's clock gate open after a load and changes only power, so no port
shows it. The bench covers 99.7% of the lines and 99.3% of the branches.

5. Not checked
==============

The whole sign-off was not run under the release bars, and the outline
is not yet a goal of the limits. The scan shift's access counts are
judged only outside the sign-off (``dbuf-scan``), because the sign-off's
design check refuses probes into the macro models, so in the sign-off
bench the shift is judged by the RTL's ``scan_quiet`` assertion. The
element alternation on the two-port macro misses the single-cell faults
of one port that TXSEQ Specification, Section 17.8 lists. Equivalence of
the routed netlist with the RTL was checked by the sign-off's equiv and
rtl checks only, and no sequential proof against release 1.6 was run. The
hand-off views, the own scan-chain flush and the own clock-slew checks
were not run on this layout. Releases 1.0, 1.5 and 1.6 were rebuilt in
separate folders after the shared script changes and kept their DEF
MD5s, release 1.6 again at commit 19ee9de (``make bist-finish
BIST_DIR=build/dbuf-regress/bist-head``, 209c8cc5ada66a437419b29d34486544),
and releases 1.1 to 1.4 were not rebuilt.
