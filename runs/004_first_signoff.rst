.. ---------------------------------------------------------------------------
.. 004_first_signoff.rst  First whole sign-off run
.. ---------------------------------------------------------------------------

==============================
Run 004: first whole sign-off
==============================

1. Run
======

``signoff run signoff/txseq.toml`` was run once in full on the routed layout
of commit c36990b (scan stitched, clock trees, routing, fill, GDS), in
26 minutes on six cores. The verdict was SIGNOFF FAIL with 24 checks passed
and six failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 4 of 6
     - ``pul_data[31:25]`` constant and six APB inputs unread, as specified
       but not yet listed
   * - gatesim
     - 9 of 18
     - every run on the final netlist failed at clk cycle 37 with
       ``scan_out is 010010010``
   * - power, ir
     - error
     - the workload run on the final netlist failed as in gatesim
   * - mutants
     - 25 of 30 (all), 16 of 20 (control)
     - five survivors in the first draw, one short of the bar
   * - record
     - error
     - no ``runs/signoff.csv`` yet

Everything else passed, among them slack in both modes at all three corners,
clocks, electrical, crossings (87), equivalence, RTL matching, routing, antenna,
DRC with no marker, and LVS.

2. Diagnosis and fixes
======================

The testbench holds ``scan_out`` at 0 outside reset, which is what the RTL
gives. In the stitched netlist each ``scan_out`` was the last flop of its chain,
so it followed the function and, on chains ending in flops without reset, was
unknown. The chain outputs are now gated with ``scan_en`` (commit 40a5b95), so
they read 0 in function mode as in the RTL. The structure items were listed
under ``[[allow]]`` with their reasons (commit 0a9a043). The five survivors got
new bench checks and cases (commits 6115107 and 7249aea).

3. Figures
==========

The main figures of this run are below. Slack is the worst over both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - \+0.703 ns
   * - hold slack, fast corner
     - \+0.058 ns
   * - hold slack, slow corner
     - \+0.255 ns
   * - clock latency (clk, slow)
     - 1.69 ns
   * - clock skew
     - 0.225 ns
   * - port skew
     - 0.101 ns
   * - clock-pin slew, typical
     - 55 ps
   * - placed cells (no fill)
     - 41,240
   * - cell area
     - 779,200 um2
   * - utilization
     - 49.4%
   * - die
     - 1,911.84 x 1,375.92 um
   * - wire length
     - 2.38 m
   * - router violations, DRC markers
     - 0, 0
   * - RTL lines, branches covered
     - 99.9%, 98.7%

Power and IR drop were not measured in this run.
