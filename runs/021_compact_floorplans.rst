.. ---------------------------------------------------------------------------
.. 021_compact_floorplans.rst  Release 1.5 arrangements and first sign-off
.. ---------------------------------------------------------------------------

==================================================================
Run 021: release 1.5 arrangements in the slot and first sign-off
==================================================================

1. Run
======

Release 1.4's RTL was synthesized again at 7.14 ns (high effort, 32,118
cells as release 1.4) and laid out in the chip's slot of 1,716.00 x
1,224.72 um by ``flow/floorplan_compact.tcl`` and release 1.4's scripts,
once for each arrangement of TXSEQ Specification, Section 15.3, under a
folder of its own (``make compact-route-global COMPACT_PLAN=rows
COMPACT_DIR=build/compact-rows``, and ``column``). Each was judged at
placement and global route, the column arrangement was taken to GDS and
signed off, and one fault found by the project's clock-slew check was
mended before the record run.

2. Arrangements
===============

The rows arrangement was laid out twice, with a channel of 55 rows (commit
fa261a7) and of 64 rows, since the first spilled the channel's units into
the south band. The 55-row figures come from the scripts of fa261a7, the
others from those of 6b1418b (``make compact-pictures``), whose SRAM clock
branches end at the pin (Section 3); the first column layout, at 096cf70,
had no edge over, +0.320 and +0.100 ns, 2,562 mm and 37.7 mW. Crossings were counted by ``flow/strip_crossings.py`` on
each placed DEF, the gcell edges over the derated capacity and the slack
are those of the global-route stage's log, the wire length is the
half-perimeter sum over the placed nets, and the power is
``flow/power_estimate.tcl`` at global route with release 1.4's sign-off
activity.

=========================================  =============  =============  =============
Figure                                     Rows, 55 rows  Rows, 64 rows  Column
=========================================  =============  =============  =============
Nets past the strip rows, north to south   202, 470       222, 439       166, 189,
                                                                         169, 17
Gcell edges over the derated capacity      978            995            1
Setup slack at global route, slow corner   -0.260 ns      +0.310 ns      +0.270 ns
Hold slack at global route                 -0.480 ns      +0.100 ns      +0.100 ns
Half-perimeter wire length                 2,686 mm       2,701 mm       2,550 mm
Power estimate at global route             38.6 mW        38.3 mW        37.4 mW
Pin order of release 1.0 on each edge      kept           east broken    kept
=========================================  =============  =============  =============

The worst setup paths at global route ran from ``lane[11].u_lane.beat[0]``
to ``lane[11].u_lane.sum[15]`` (rows, 55 rows), from
``u_seq.couplant[1].element_z`` to the enable of a z-side clock gate (rows,
64 rows) and inside couplant engine 0's square-root steps (column), all on
scan flops with clock gates, 5% OCV and 0.21 ns of uncertainty. The power
estimate uses the activity of the sign-off run of the same RTL.

The rows arrangement congests where the crossing nets go: of the 978 gcell
edges over, 243 lay at the centre gap of the south row and 93 and 106 at
its west and east keep-outs. Its placed picture shows why. The placer
fills the north band with the engines, the register file and the
sequencer, but puts the compare tree, part of the lanes and of the row
file beside the law buffer in the south band, so the south row is crossed
by the channel's own nets as well as the law writer's. A channel of 64
rows took in more of them but not enough (439 nets), and moved the surface
store so high that the ``srf_*`` pins fell among the bus pins, which the
view's pin check reports:

.. code-block:: text

   compare_lef_pins: pins on the east edge are not those of the release in its order
   compare_lef_pins: FAIL, 1 differences

The column arrangement keeps every channel's cells between its strips and
the units that feed the channels beside their east mouths, and its global
route has one gcell edge over the derated capacity by one track. It was
chosen.

3. First sign-off of the column
===============================

``signoff run signoff/txseq_compact.toml -D flow=build/compact-column/flow
-D variant=-column`` (commit 096cf70) gave PASS for every check, DRC with
the kit's extra rules and the planted late column wake included. The
project's own checks then passed but for the clock-slew check at the fast
corner:

.. code-block:: text

   func fast: clock_slew_pins: FAIL, 1 over the bar, 7640 clock pins, bar 0.100 ns,
     worst 0.103 ns at u_table.strip[1].u_sram.u_macro/A_CLK (clk), margin -0.003 ns

The tree stage moves each SRAM clock pin onto a branch of its own, fed from
a tree net that arrives 0.6 ns early, with buffers on the straight line
from the tap's driver towards the pin. In the column the tap of strip 1
lies in the south channel, strip 2 stands between it and the pin, and the
branch's last wire ran about 900 um around the strips. With
``SRAM_CLOCK_AT_PIN=1`` (release 1.5 only, commit 6b1418b) each branch gets
one more buffer and its last buffer stands beside the pin. The worst clock
pin then reads 168, 105 and 70 ps at the slow, typical and fast corners,
against bars of 230, 150 and 100 ps.

4. Record run
=============

``signoff run signoff/txseq_compact.toml --record`` on the layout of commit
6b1418b (``make compact-gds``, DEF MD5 on the record commit in run 022)
gave SIGNOFF PASS with 30 checks, DRC with the kit's extra rules and the
planted late column wake included, and wrote 20 figures to
``runs/signoff.csv``:

.. code-block:: text

   figures: ... synth_cells=32118 die_area_um2=2.1016e+06 core_area_um2=2.0142e+06
     cell_area_um2=7.9835e+05 wire_length_um=2.2383e+06 power_mw=37.212 period_ns=7.14
     setup_slack_ns=0.11841 hold_slack_ns=0.11371 ... column_load_engine_cycles=4130
   SIGNOFF PASS txseq_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The register clock skew was 0.221 ns, the port skew 0.105 ns, the
clock-pin slew 55 ps and the drop 0.114% (1.36 mV). On the same layout the
project's own checks passed (``make -k compact-own-checks``): nine chains
of 920 and 919 flops and 90 on ``pclk`` flushed through 2,888 shifts, no
unknown control output after reset on the RTL, synthesized and final
netlists, utilization 0.631 and register skew within 300 ps, the worst
clock pin at 168, 105 and 70 ps, no TopMetal2, both sample stages of every
bit within 20 um of the bus pins' band, and ``make
compact-floorplan-check``: 89 floorplan checks and at most 209 nets past a
strip row. ``make compact-final-equiv`` proved the routed netlist equal to
release 1.4's RTL (exit 0), ``make compact-pins`` found release 1.0's 571
pins with their edges, layers and order in the slot, and ``make
compact-check-faults`` saw each changed check fail on its wrong layout.

The worst setup path (``make worst-paths``) runs inside the part engine
through 38 cells with 23 ps of wire, and the worst hold end at the fast
corner is a scan link in the south channel (+0.114 ns). Power by unit and
kind (``make power-table``) is given in the integration notes, Section
18.3.

Not run here: the release bars (run 022) and the sequential proof of the
RTLs, which this layout does not change.
