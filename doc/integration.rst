.. ---------------------------------------------------------------------------
.. integration.rst  Integration notes of the txseq hard macro
.. ---------------------------------------------------------------------------

============================
TXSEQ Integration Notes
============================


1 Macro
=======

TXSEQ is delivered as a flat hard macro of 1,911.84 x 1,375.92 um in IHP
SG13G2, with six single-port SRAMs inside. It runs ``clk`` at 140 MHz
(7.14 ns) and ``pclk`` at 50 MHz, on one 1.2 V supply pair (VDD, VSS). Its
signals use Metal1 to Metal5, its supply pins are on TopMetal1, and
TopMetal2 is left to the chip. Release 1.1 adds an element mask to release
1.0 as an ECO on its layout, with the same outline, pins and placement
(Section 14). Release 1.2 is a 160 MHz speed grade of the release 1.1
function (``clk`` at 6.25 ns), laid out anew in the same outline and with
the same pins (Section 15). Sections 2 to 13 give release 1.0, with figures
from the layout of run 007 and its sign-off, Section 14 gives what release
1.1 changes, with figures from run 010, and Section 15 gives the grade, with
figures from run 013.


2 Views
=======

``make views`` builds the hand-off views of every release from a clean
checkout, each into a folder of its own, and holds each release's LEF to
the pin plan or to an earlier release's pins. None of them is kept in the
repository. The folders and the checks of the pins are listed below.

=======  =========================  ========================  ==============================================
Release  Folder                     Pins checked by           LEF held to
=======  =========================  ========================  ==============================================
1.0      ``build/views``            ``make own-views``        the pin plan of Section 3
1.1      ``build/views_mask``       ``make views``            release 1.0's size and pin shapes
1.2      ``build/g160/views``       ``make g160-pins``        release 1.0's size and pin shapes
1.3      ``build/shot/views``       ``make shot-pins``        release 1.0's size and pin shapes
1.4      ``build/lp/views``         ``make lp-pins``          release 1.0's size and pin shapes
1.5      ``build/compact/views``    ``make compact-pins``     the slot, with release 1.0's names, edges,
                                                              layers and order
1.6      ``build/bist/views``       ``make bist-pins``        the slot with release 1.0's order, and
                                                              release 1.5's pin shapes
1.7      ``build/dbuf/views``       ``make dbuf-pins``        its own outline, with release 1.0's names,
                                                              edges, layers and order (Section 20.2)
=======  =========================  ========================  ==============================================

The files of each folder, their corners and their contents are listed
below.

==============================  ====================  =================================================
File                            Corner or mode        Contents
==============================  ====================  =================================================
``txseq.gds``                   all                   layout, standard cells and SRAMs merged
``txseq.lef``                   all                   abstract with pins, obstructions and antenna
                                                      figures
``txseq_slow_1p08V_125C.lib``   slow, 1.08 V, 125 C   timing model from that corner's SPEF
``txseq_typ_1p20V_25C.lib``     typical, 1.2 V, 25 C  timing model from that corner's SPEF
``txseq_fast_1p32V_m40C.lib``   fast, 1.32 V, -40 C   timing model from that corner's SPEF
``txseq_slow_1p08V_125C.spef``  slow, max RC          parasitics, capacitance 1.12 times nominal
``txseq_typ_1p20V_25C.spef``    typical, nominal RC   parasitics
``txseq_fast_1p32V_m40C.spef``  fast, min RC          parasitics, capacitance 0.88 times nominal
``txseq_func.sdc``              function mode         constraints, standing alone
``txseq_shift.sdc``             shift mode            constraints, standing alone
``txseq.v``                     all                   function netlist, fill and antenna diodes left out
``txseq_physical.v``            all                   netlist with every cell and supply connection
==============================  ====================  =================================================

The SPEF files are one extraction of the routed layout with the kit's rules,
scaled as the sign-off command scales them for its corners. Each Liberty view
is written in a session of its own, with only its corner loaded, and from
constraints without driving cells, so that no driver delay is counted twice
at the chip. The SDC files are written from the constraints that sign-off
reads and name only ports and cells of ``txseq.v``. ``make views`` reads the
netlist and each SDC alone and fails on an untimed end, and it holds the LEF
to the pin plan of Section 3 (``flow/check_lef.py``).

The LEF obstructs Metal1 to TopMetal1 over the whole die, apart from the
supply pins, and draws nothing on TopMetal2. Antenna protection is given by
figures, not by a diode on every input. Each of the 292 connected inputs
carries the gate area that its net reaches inside the macro
(``ANTENNAGATEAREA``, oxide model 1), and the 43 inputs whose net also
carries an antenna diode of the router's repair carry that diode's area as
``ANTENNADIFFAREA``. Each of the 271 outputs carries the diffusion area of
its driver. The figures are those of the abstract, checked against the
final DEF and the kit's cell LEF by ``flow/lef_antenna.py``. The six unused
inputs reach no gate and carry no figure.


3 Pins
======

3.1 Pins by edge
----------------

Every signal pin is a rectangle on the die edge. The pins of each interface
lie on one edge, at the layer and pitch given below.

=====  =====================================  ===========  ========  =====================
Edge   Ports                                  Layer        Pitch     Span (um from south
                                                                     or west corner)
=====  =====================================  ===========  ========  =====================
west   ``smp_in_data``, ``smp_in_valid``      Metal3 and   2.1 um    937.4 to 1,340.6
                                              Metal5,                (y)
                                              alternating
east   ``smp_out_data``, ``smp_out_valid``    Metal3 and   2.1 um    937.4 to 1,340.6
                                              Metal5,                (y)
                                              alternating
east   ``srf_data``, ``srf_valid``,           Metal3       2.1 um    174.3 to 245.7 (y)
       ``srf_last``, ``srf_ready``
north  ``scan_in``, ``apb_*``, clocks,        Metal4       2.4 um    820.3 to 1,091.5 (x)
       resets, ``test_mode``, ``scan_en``,
       ``shot_trigger``, ``law_ready``,
       ``scan_out``
south  ``pul_data``, ``pul_valid``,           Metal4       2.4 um    916.3 to 995.5 (x)
       ``pul_ready``
=====  =====================================  ===========  ========  =====================

On the north edge the order from west to east is ``scan_in[8:0]``,
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pprot``,
``apb_pstrb``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
``apb_pslverr``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``shot_trigger``, ``law_ready`` and ``scan_out[8:0]``. The LEF
gives each pin's exact rectangle. ``apb_penable``, ``apb_pprot`` and
``apb_paddr[1:0]`` reach no cell (TXSEQ Interface Specification, Section 4).

3.2 Sample bus
--------------

The 192 data bits and ``smp_in_valid`` enter on the west edge and leave on
the east edge at the same heights, in a band north of the SRAM strips. Each
bit passes exactly two ``clk`` registers, the first next to the west pins and
the second next to the east pins, so ``smp_out_valid`` and ``smp_out_data``
follow the input two cycles later with no logic between. The chip may abut
the sample source on the west and the receiver on the east, and must meet the
port budgets of Section 6 on both sides.


4 Supplies
==========

4.1 Pins and straps
-------------------

The block's supply pins are its vertical TopMetal1 straps. The regular
straps run over the full core height, from 14.9 to 1,361.0 um, and two
short columns of segments serve the SRAM grids at the west and east edges.
The pattern is given below.

===================  ==========================================================
Item                 Value
===================  ==========================================================
Layer                TopMetal1, vertical
Width                2.2 um
Pitch of each net    75.6 um
VDD straps           25 at x = 66.28 + 75.6 k um (k = 0 to 24), and two
                     segments at x = 19.7 um (y = 456.8 to 624.3 and 774.3 to
                     941.9 um)
VSS straps           25 at x = 28.48 + 75.6 k um (k = 0 to 24), and three
                     segments at x = 1,887.02 um (y = 14.5 to 182.1, 460.5 to
                     628.1 and 770.5 to 938.1 um)
VDD to VSS           37.8 um between the regular straps
===================  ==========================================================

The chip is expected to run horizontal TopMetal2 straps over the macro, one
VDD and one VSS strap every 120 um, the first VDD strap 30 um above the die's
south edge and each VSS strap 60 um above a VDD strap. Each strap joins the
TopMetal1 straps of its own net where it crosses them, by TopVia2. The block
draws no TopMetal2, so the straps may be of any width that the chip's grid
needs. Where a strap is wider than 5 um, its neighbours must keep the kit's
5 um TopMetal2 spacing, which at this pitch leaves a strap up to 55 um wide.

4.2 Static drop
---------------

The drop is computed by the sign-off command at the sustained workload, with
ideal supplies at the points where the chip's straps cross the block's
straps, for the assumed pitch and for a pitch twice as coarse.

=================  =============  ==================  ============  ===============================
Strap pitch        Feed points    Worst drop          Share of 3%   Run
=================  =============  ==================  ============  ===============================
120 um (assumed)   302 VDD,       0.071% (0.85 mV)    2.4%          run 007, whole sign-off
                   279 VSS        VDD, 0.062% VSS
240 um             151 VDD,       0.078% (0.93 mV)    2.6%          ``signoff run signoff/txseq.toml
                   152 VSS        VDD, 0.066% VSS                   --only ir -D straps=_240``
=================  =============  ==================  ============  ===============================

The block's limit is 3% of the supply on each rail, of which the macro uses
the share above. The drop of the chip's own grid up to the crossings adds to
it. The feed points are generated from the final DEF by
``flow/ir_sources.py`` into ``signoff/txseq_power.toml`` and
``signoff/txseq_power_240.toml``.


5 Clocks
========

``clk`` and ``pclk`` are asynchronous to each other. Each has its own tree
inside the macro, rooted at its north pin. The chip must balance its own
registers that talk to the macro against the insertion delays below, which
the Liberty views give as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin.

=========  =================  ===================  ===================
Clock      Corner             Insertion, min (ns)  Insertion, max (ns)
=========  =================  ===================  ===================
``clk``    slow_1p08V_125C    0.716                1.713
``clk``    typ_1p20V_25C      0.479                1.137
``clk``    fast_1p32V_m40C    0.335                0.795
``pclk``   slow_1p08V_125C    0.398                0.419
``pclk``   typ_1p20V_25C      0.269                0.288
``pclk``   fast_1p32V_m40C    0.192                0.204
=========  =================  ===================  ===================

The spread between the minimum and maximum of ``clk`` comes from the SRAM
clock pins, which are tapped early to favour their read path, and from the
clock gates. At the sign-off run the mean ``clk`` arrival at the registers
was 1.661 ns at the slow corner, the register skew 0.167 ns, and the
registers on port paths lay within 0.073 ns of the mean. The
constraints assume an uncertainty of 0.21 ns (setup) and 0.05 ns (hold) on
``clk`` and 0.6 ns and 0.05 ns on ``pclk``, which the chip's own jitter and
skew budget must cover.

Clock gating is used inside the macro only. There are 111 latch-based gates
(``sg13g2_slgcp_1``) on ``clk``: one for each lane entry and lane sum of the
row file, the law buffer's drain, the minimum tree, the configuration and
result registers, the two sample-bus stages, the couplant and part engines
and the SRAM capture registers. ``scan_en`` drives the test enable of every
gate. The chip needs no gate of its own for the macro.


6 Port timing
=============

The chip must meet the specification's port budgets, which count from the
mean clock arrival at the macro's registers (TXSEQ Specification, Section
6.3). The Liberty views carry the same limits as arcs from the clock pin.
The table gives the worst arc of each interface, read by
``flow/port_timing.py`` at a clock and data slew of 0.1 ns and an output
load of 20 fF. Setup and hold are required at the macro pin, a negative
hold meaning that the data may change before the edge. The output delay is
the clock-to-output time from the clock pin, late at the slow corner and
early at the fast one.

================  =====  =============  ================  ================  ====================
Interface         Clock  Budget         Setup (ns)        Hold (ns)         Clock to output (ns)
                         in / out (ns)  slow / fast       slow / fast       max slow / min fast
================  =====  =============  ================  ================  ====================
Sample bus in     clk    3.2 / -        -0.302 / -0.198   1.147 / 0.520     -
Sample bus out    clk    - / 3.6        -                 -                 3.346 / 1.148
Surface stream    clk    2.9 / 2.9      1.320 / 0.498     1.113 / 0.520     2.702 / 1.120
Law stream        clk    3.9 / 3.9      0.459 / 0.114     0.901 / 0.410     2.711 / 1.016
Trigger           clk    2.5 / 2.5      0.406 / 0.036     1.083 / 0.494     3.463 / 1.310
APB               pclk   9.0 / 9.0      1.881 / 0.717     -0.072 / -0.013   1.109 / 0.412
Scan, chains 0-7  clk    1.785 / 1.785  -0.543 / -0.255   1.202 / 0.530     -
Scan, chain 8     pclk   5.0 / 5.0      0.235 / 0.081     -0.044 / 0.000    -
================  =====  =============  ================  ================  ====================

The hold figures are large because the data is captured at the end of the
macro's clock tree. A chip that balances its launching registers to the
macro's insertion delay (Section 5) sees hold and setup close to the budgets.


7 Resets
========

Each of ``rst_n`` and ``presetn`` asserts asynchronously and is released
through a two-stage synchronizer inside the macro. Each must stay low for at
least 80 ns with both clocks running (TXSEQ Specification, Section 7.2). No
order between the two is required. What each reset alone does at the ports is
listed below (TXSEQ Interface Specification, Section 8).

==============  ==========================================================================
Reset           Effect at the ports
==============  ==========================================================================
``rst_n``       ``srf_ready``, ``pul_valid``, ``law_ready`` and ``smp_out_valid`` fall to
                0. Transfers inside the sample pipe, the stored surface and the buffered
                laws are lost. The APB stays alive and refuses every access with
                ``apb_pslverr`` = 1 until the core has left reset.
``presetn``     ``apb_pready`` is 0 while the bridge is in reset. An access in progress
                gets no response. The core keeps running, and every stream and register
                keeps its state. The first access after the release takes up to 9
                ``pclk`` cycles (TXSEQ Interface Specification, Section 4).
==============  ==========================================================================


8 Scan
======

The macro has full scan in nine chains of mux-D flops, stitched by
placement. Chains 0 to 4 hold 892 flops each and chains 5 to 7 hold 891, all
on ``clk``. Chain 8 holds the 90 flops of the APB bridge on ``pclk``. Shift
runs at 25 MHz on both clocks (40 ns), with ``scan_en`` = 1 and
``test_mode`` = 1. ``test_mode`` bypasses both reset synchronizers, so the
tester controls the resets directly, and must be 0 in function mode.
``scan_en`` is also the test enable of every clock gate. Each ``scan_out``
is the AND of its chain's last flop and ``scan_en``, so it reads 0 in
function mode and the chip may leave it unconnected there. No chain ends on
the first stage of a synchronizer.


9 Power
=======

At the sustained focal workload of the testbench (the ``+test=workload``
run, 100.7 us at 140 MHz) the macro draws 46.9 mW at the typical
corner, with the parts below.

=======================  ==========
Part                     Power (mW)
=======================  ==========
Sequential cells         21.52
SRAMs                    10.59
Combinational cells      4.48
Clock tree and gates     10.30
Total                    46.89
=======================  ==========

The power is computed by the sign-off command from the activity of the
workload run on the final netlist, without glitches, and the leakage at the
typical corner is 10.8 uW. The supply current at 1.2 V is therefore about
39 mA.


10 Fill and density
===================

The macro carries no metal fill, and its LEF obstructs Metal1 to TopMetal1
over the whole die, so a fill step that reads the LEF leaves the macro empty.
Fill over the macro is left to the chip, at GDS level. The drawn density of
each layer, measured on the GDS by ``flow/metal_density.py``, is given below
with the kit's density rules.

===========  ==========  ===========  ===========  ===========  ===========
Layer        Die (%)     Window min   Window max   Kit, die     Kit, window
                         (%)          (%)          (%)          (%)
===========  ==========  ===========  ===========  ===========  ===========
Activ        30.54       29.02        32.70        35 to 55     25 to 65
GatPoly      22.11       19.89        24.22        15 or more   -
Metal1       24.64       21.10        28.17        35 to 60     25 to 75
Metal2       11.44       9.08         15.10        35 to 60     25 to 75
Metal3       14.32       11.60        18.92        35 to 60     25 to 75
Metal4       11.16       8.68         15.57        35 to 60     25 to 75
Metal5       12.43       11.14        16.20        35 to 60     25 to 75
TopMetal1    5.70        5.67         5.89         25 to 70     -
TopMetal2    0.00        0.00         0.00         25 to 70     -
===========  ==========  ===========  ===========  ===========  ===========

Windows are 800 x 800 um, stepped by 400 um, as in the kit's window rules.
Every metal layer and Activ is below the kit's minimum density over the die,
so the chip's fill must add Activ and metal on Metal1 to Metal5 and
TopMetal1 over the macro. TopMetal2 over the macro carries only the chip's
straps and fill. ``make density`` prints the table from the final GDS.


11 Halo and keep-out
====================

The chip must leave 20 um free of standard cells and other macros around the
macro on every side. On the west and east edges the sample bus leaves at
2.1 um pitch on two layers, and this distance lets its 193 wires fan out
onto the chip's tracks. On the north and south edges it lets the APB, control
and law-stream wires turn onto their routing layers. Chip wires may cross
the halo on every layer, and may cross the macro on TopMetal2 only.


12 Limitations
==============

The following are known and not mended in this release.

- The bench does not exercise ``test_mode`` = 1 outside shift, and
  ``apb_pprot`` is only driven with random values.
- Mutants 26, 94, 96 and 103 of the sign-off's mutant run survive. A
  reading of the RTL finds that no port shows them. Mutant 26 makes
  ``LOAD_CYCLES`` keep the last column load of a frame instead of the
  longest, and every column load writes 4,096 items on a fixed schedule
  (TXSEQ Specification, Section 4.4), so all loads of a frame are equal.
  Mutant 94 takes the reset off a table flag that the idle sequencer clears
  in its first cycle anyway. Mutant 96 lets the load counter run between
  loads, but every load restarts it. Mutant 103 loads the compare limit in
  every cycle but the start of a compare, from a column count that holds
  still through the compare.
- The drop figures rest on the assumed TopMetal2 straps of Section 4.1.
- The block has no metal fill (Section 10), so the kit's density rules are
  not met by the macro alone.


13 Release
==========

Release 1.0 is commit 9ff8473. Its layout is the one built
at commit 1914b50, which passed the whole sign-off in run 007, and the
figures of these notes come from that layout and from the views, drop and
density runs made on it. ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of the release commit rebuilt the same layout and gave SIGNOFF PASS
under the release bars with nothing open (run 008).

Release 1.1 is commit c83e1a6. Its layout is the ECO of run
010 on the release 1.0 database. ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of that commit rebuilt both releases and gave SIGNOFF PASS for
each under the release bars with nothing open (run 011).

Later releases are given in sections of their own. Every release, the
run in which its layout passed the whole sign-off and the run that
signed it off from a clean clone are listed below.

=======  =======  ====================  ===========  ===========
Release  Commit   Whole sign-off        Release run  Section
=======  =======  ====================  ===========  ===========
1.0      9ff8473  run 007               run 008      2 to 13
1.1      c83e1a6  run 010               run 011      14
1.2      0e58da0  run 013               run 014      15
1.3      adb76ab  run 015               run 016      16
1.4      1f05083  run 020               run 020      17
1.5      55aa852  run 021               run 022      18
1.6      7b35498  run 023               run 024      19
1.7      f5af2dd  run 026               run 027      20
=======  =======  ====================  ===========  ===========


14 Release 1.1
==============

14.1 Function
-------------

Release 1.1 adds the registers ``ELEM_MASK_LO`` (0x040) and ``ELEM_MASK_HI``
(0x044), which stop a dead or shorted element from firing, and reads
``CAP.version`` as 0x02 (TXSEQ Interface Specification, Sections 3.1, 6.3 and
9). Each law keeps the mask that stood when its frame started. A core reset
clears the mask, so the SoC must write it again after a core reset and
before the next frame start. Ports, access times and every other register
are those of release 1.0.

14.2 Layout and views
---------------------

Release 1.1 is an ECO on the routed release 1.0 database. No release 1.0
cell was moved, resized or removed, and the outline, pins and pin order are
those of release 1.0. ``make views`` holds the release 1.1 LEF to the
release 1.0 LEF, pin by pin (``flow/compare_lef_pins.py``), so a chip
floorplan made for release 1.0 takes release 1.1 unchanged. The views are
those of Section 2, in ``build/views_mask``. The cells that the ECO added
are listed below (TXSEQ Specification, Section 11.5).

=====================================  =====
Added cells                            Count
=====================================  =====
Flops (``sg13g2_sdfrbpq_1``)           192
Clock gates (``sg13g2_slgcp_1``)       24
Combinational cells of the change      235
Clock buffers                          27
Tap buffers on release nets            7
Repair buffers                         59
Antenna diodes                         2
Total                                  546
=====================================  =====

The macro carries no spare cells. A later fix that needs new logic therefore
changes the base layers, as this ECO did, and not the metal layers alone.

14.3 Clocks
-----------

The macro has 135 clock gates on ``clk``, 24 more than release 1.0. The
insertion delays of the release 1.1 Liberty views are listed below. Those of
``pclk`` are unchanged.

=========  =================  ===================  ===================
Clock      Corner             Insertion, min (ns)  Insertion, max (ns)
=========  =================  ===================  ===================
``clk``    slow_1p08V_125C    0.729                1.910
``clk``    typ_1p20V_25C      0.489                1.230
``clk``    fast_1p32V_m40C    0.343                0.834
=========  =================  ===================  ===================

In run 010 the mean ``clk`` arrival at the registers was 1.681 ns at the slow
corner, the register skew 0.343 ns and the port registers lay within
0.081 ns of the mean (release 1.0: 1.661, 0.167 and 0.073 ns). The new
flops hang on the release tree through new buffers, placed where the arrival
at the new flops comes nearest the mean. The new buffers' inputs load three
release tree nets, so some release registers, among them the
``law_ready`` register, are clocked up to 0.2 ns later than in release
1.0, which the larger maximum insertion delay shows.

14.4 Port timing
----------------

The worst arc of each interface in the release 1.1 Liberty views is listed
below, read as in Section 6. The clock-to-output times of the law stream and
trigger interfaces grew by up to 0.28 ns from the clock pin, because the
release tree nets that feed them took new loads. Against the mean clock
arrival every arc stays within its budget (run 010).

================  =====  =============  ================  ================  ====================
Interface         Clock  Budget         Setup (ns)        Hold (ns)         Clock to output (ns)
                         in / out (ns)  slow / fast       slow / fast       max slow / min fast
================  =====  =============  ================  ================  ====================
Sample bus in     clk    3.2 / -        -0.314 / -0.205   1.160 / 0.529     -
Sample bus out    clk    - / 3.6        -                 -                 3.360 / 1.158
Surface stream    clk    2.9 / 2.9      1.315 / 0.493     1.127 / 0.528     2.726 / 1.131
Law stream        clk    3.9 / 3.9      0.440 / 0.106     0.924 / 0.421     2.782 / 1.024
Trigger           clk    2.5 / 2.5      0.632 / 0.107     1.118 / 0.516     3.746 / 1.392
APB               pclk   9.0 / 9.0      1.883 / 0.718     -0.072 / -0.013   1.109 / 0.412
Scan, chains 0-7  clk    1.785 / 1.785  -0.555 / -0.275   1.211 / 0.535     -
Scan, chain 8     pclk   5.0 / 5.0      0.235 / 0.081     -0.045 / 0.000    -
================  =====  =============  ================  ================  ====================

14.5 Scan
---------

The 192 new flops are stitched into the eight ``clk`` chains, 24 into each.
Chains 0 to 4 hold 916 flops and chains 5 to 7 hold 915, and chain 8 keeps
its 90 flops on ``pclk``, so the tester's shift of a ``clk`` pattern takes 24
cycles more than in release 1.0. Scan ports, modes and the rules of Section 8
are unchanged.

14.6 Power
----------

At the sustained workload the macro draws 47.1 mW at the typical corner
(run 010), 0.2 mW more than release 1.0, with 10.5 mW in the clock tree and
gates and a leakage of 11.0 uW. The static drop is 0.072% on VDD with the
straps of Section 4.1.


14.7 Changes since release 1.0
------------------------------

What a chip built around release 1.0 sees change in release 1.1 is listed
below.

=======================  ================================================================
Item                     Release 1.1
=======================  ================================================================
Registers                ``ELEM_MASK_LO``, ``ELEM_MASK_HI``, ``CAP.version`` 0x02
Law words                enable 0 for a masked element
Outline, pins, LEF       unchanged
Clock insertion, max     ``clk`` 1.910 ns at the slow corner, was 1.713 ns
Port timing              law stream and trigger outputs up to 0.28 ns later from the pin
Scan                     24 more flops on each ``clk`` chain (916 and 915)
Power                    47.1 mW at the workload, was 46.9 mW
Views                    ``build/views_mask``, from the ECO layout
=======================  ================================================================


15 Release 1.2, 160 MHz grade
=============================

15.1 Choice of grade
--------------------

The grade carries the release 1.1 function, element mask included, with
``clk`` at 6.25 ns. A focal law still takes 320 cycles, so the law period
falls from 2.285 us to 2.000 us, and a chip that needs 500,000 laws a second
takes this grade. Ports, registers, access times in ``pclk`` cycles and the
bench are those of release 1.1. The outline, pins, pin order and LEF size
are those of release 1.0 (``make g160-pins``), so a chip floorplan made for
release 1.0 or 1.1 takes the grade in the same place. It was synthesized,
placed, clocked and routed anew by the release 1.0 scripts, so its cells,
tree and port timing differ from both earlier releases. Its views are those
of Section 2, in ``build/g160/views``, and its configuration is
``signoff/txseq_160.toml``.

15.2 Clocks
-----------

``clk`` runs at 6.25 ns in function mode. ``pclk`` stays at 20 ns, shift
runs both clocks at 40 ns, and the uncertainties and the 5% OCV are those of
Section 5. Each crossing between the clocks, and each reset path, is bounded
by one ``clk`` period, 6.25 ns. The macro has 135 clock gates on ``clk``, as
release 1.1. The insertion delays of the grade's Liberty views are listed
below.

=========  =================  ===================  ===================
Clock      Corner             Insertion, min (ns)  Insertion, max (ns)
=========  =================  ===================  ===================
``clk``    slow_1p08V_125C    1.018                1.900
``clk``    typ_1p20V_25C      0.665                1.231
``clk``    fast_1p32V_m40C    0.461                0.842
``pclk``   slow_1p08V_125C    0.408                0.427
``pclk``   typ_1p20V_25C      0.277                0.296
``pclk``   fast_1p32V_m40C    0.199                0.212
=========  =================  ===================  ===================

In run 013 the mean ``clk`` arrival at the port registers was 1.802 ns at
the slow corner, 1.156 ns at the typical and 0.786 ns at the fast one, and
the port registers lay within 0.076 ns of the mean. The clock-pin slew was
56 ps at the typical corner.

15.3 Port timing
----------------

The port budgets in nanoseconds are those of release 1.0, since they are set
by the neighbouring blocks and the chip's wires. The scan ports keep a
quarter of the ``clk`` period at each end in function mode, which is
1.5625 ns at 6.25 ns (TXSEQ Specification, Section 12.3). The worst arc of
each interface in the grade's Liberty views is listed below, read as in
Section 6.

================  =====  ===============  ================  ================  ====================
Interface         Clock  Budget           Setup (ns)        Hold (ns)         Clock to output (ns)
                         in / out (ns)    slow / fast       slow / fast       max slow / min fast
================  =====  ===============  ================  ================  ====================
Sample bus in     clk    3.2 / -          -0.449 / -0.274   1.279 / 0.582     -
Sample bus out    clk    - / 3.6          -                 -                 3.295 / 1.157
Surface stream    clk    2.9 / 2.9        0.549 / 0.187     1.334 / 0.588     3.477 / 1.344
Law stream        clk    3.9 / 3.9        -0.070 / -0.068   0.985 / 0.439     2.917 / 1.130
Trigger           clk    2.5 / 2.5        0.287 / 0.013     1.308 / 0.588     3.457 / 1.324
APB               pclk   9.0 / 9.0        2.054 / 0.805     -0.073 / -0.009   1.109 / 0.418
Scan, chains 0-7  clk    1.5625 / 1.5625  -0.688 / -0.334   1.364 / 0.606     -
Scan, chain 8     pclk   5.0 / 5.0        0.234 / 0.076     -0.041 / 0.005    -
================  =====  ===============  ================  ================  ====================

Against the mean clock arrival every arc stays within its budget, and the
sign-off command's port timing passed at every corner (run 013). The
surface stream's clock-to-output time from the pin is 0.75 ns longer than in
release 1.1, which is 1.68 ns from the mean arrival against its 2.9 ns
budget.

15.4 Power and drop
-------------------

At the sustained workload at 6.25 ns the macro draws 53.7 mW at the typical
corner (run 013), about 44.7 mA at 1.2 V, against 47.1 mW for release 1.1.
Each law takes the same energy, 107.3 nJ against 107.6 nJ, so the power
rises with the law rate. The supply pins and straps are those of Section
4.1, and the grade's feed points, generated from its own final DEF into
``signoff/txseq_160_power.toml``, equal release 1.0's: 302 on VDD and 279 on
VSS at the assumed 120 um TopMetal2 pitch. The static drop is 0.117%
(1.41 mV) on VDD and 0.096% on VSS, 3.9% of the 3% limit. The drop at the
240 um pitch was not computed for the grade.

The drawn density of the grade's GDS is within 0.4 points of release 1.0's
on every layer of Section 10 (Activ 30.7%, Metal1 24.9%, Metal2 to Metal5
11.3 to 14.5%, TopMetal1 5.7%), so the chip's fill is the same.

15.5 Spare cells
----------------

The grade carries 31 groups of spare cells for later changes in metal alone:
403 cells, 6,693 um2, about 1% of the standard cells. Each group holds two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one
``sg13g2_mux2_1``, one ``sg13g2_buf_2`` and two scan flops
``sg13g2_sdfrbpq_1``, with three ``sg13g2_tielo`` cells that hold every
input low. The flops are held in reset with their clock pins tied, so the
clock tree and the scan chains do not reach them. Every output is open.
Nineteen groups stand on a 336 um grid over the core, and four beside each
of the register file, the sequencer and the law buffer. Their instance names
start with ``spare``, and ``flow/spare_picture.py`` lists their places from
the final DEF.

15.6 Scan
---------

The chains are those of release 1.1: chains 0 to 4 hold 916 flops, chains 5
to 7 hold 915 and chain 8 holds 90 on ``pclk``. The 62 spare flops are on no
chain. Shift, modes and the rules of Section 8 are unchanged.

15.7 Differences from releases 1.0 and 1.1
------------------------------------------

What a chip built around release 1.0 or 1.1 sees change in release 1.2 is
listed below.

=======================  ==============================================  ==============================================
Item                     Against release 1.0                             Against release 1.1
=======================  ==============================================  ==============================================
``clk`` period           6.25 ns, was 7.14 ns                            6.25 ns, was 7.14 ns
Law period               2.000 us, was 2.285 us                          2.000 us, was 2.285 us
Registers                ``ELEM_MASK_LO``, ``ELEM_MASK_HI``,             unchanged
                         ``CAP.version`` 0x02
Outline, pins, LEF size  unchanged                                       unchanged
Crossing bounds          6.25 ns, were 7.14 ns                           6.25 ns, were 7.14 ns
Scan port budgets        1.5625 ns in function mode, were 1.785 ns       1.5625 ns in function mode, were 1.785 ns
Clock insertion, max     ``clk`` 1.900 ns at slow, was 1.713 ns          ``clk`` 1.900 ns at slow, was 1.910 ns
Port timing              table of Section 15.3                           table of Section 15.3
Scan                     916 and 915 flops a chain, were 892 and 891     unchanged
Spare cells              31 groups, 403 cells                            31 groups, 403 cells (none before)
Power                    53.7 mW at the workload, was 46.9 mW            53.7 mW at the workload, was 47.1 mW
Drop, 120 um straps      0.117% on VDD, was 0.071%                       0.117% on VDD, was 0.072%
Views                    ``build/g160/views``                            ``build/g160/views``
=======================  ==============================================  ==============================================

15.8 Release
------------

Release 1.2 is commit 0e58da0. Its grade layout is the one
that passed the whole sign-off in run 013. ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit rebuilt the same
layout, with the same DEF checksum, beside releases 1.0 and 1.1, and gave
SIGNOFF PASS for all three under the release bars with nothing open (run
014).

16 Release 1.3, shot index
==========================

16.1 Function
-------------

Release 1.3 carries the index k of each shot in bits [30:25] of every law
word, and ``CAP`` reads 0x0310_4002 (TXSEQ Interface Specification, Sections
3.1 and 10). Every other field, word, cycle, register and the law rate are
those of release 1.2, so the chip's pulser interface gains a field and loses
nothing. The pulser front end can check each shot as it arrives: in a
Hadamard or full-matrix law the first shot carries 0 and each later shot one
more than the last, all 64 words of a shot carry the same k, and a shot whose
k repeats or skips a value marks a shot lost or sent twice. A focal law
carries 0 throughout, and a core reset returns k to 0. Bit 31 stays 0.

16.2 Layout and masks
---------------------

Release 1.3 is a change in metal and vias alone on the release 1.2 grade.
Every cell, fill and tap cell of the grade keeps its master and place, and
the ports, pins, pin order, outline, supply grid and LEF are those of release
1.2 and so of release 1.0 (``make shot-pins``). The change uses 37 of the
grade's 403 spare cells and reroutes 81 nets, on Metal1 to Metal5 and Via1
to Via4. The chip therefore needs new masks for those nine layers and none
for the base layers, TopVia1, TopMetal1, TopVia2 or TopMetal2. Its views are
those of Section 2, in ``build/shot/views``, and its configuration is
``signoff/txseq_160_shot.toml``.

16.3 Clocks and scan
--------------------

The clocks, uncertainties and insertion delays are those of release 1.2
(Section 15.2). The six new flops hang on a spare buffer as a new leaf of the
free ``clk`` tree, and arrive 1.958 ns after the clock pin at the slow
corner, against 1.868 ns for the shot counter beside them. One new flop is
stitched into each of chains 2 to 7, so chains 2, 3 and 4 hold 917 flops,
chains 0, 1 and 5 to 7 hold 916, and chain 8 holds 90 on ``pclk``.

16.4 Port timing
----------------

The new bits leave through spare buffers. Their clock-to-output times from
the views' Liberty, read as in Section 6, are listed below beside the other
law-stream outputs.

===================  ===================  ===================
Outputs              Max, slow (ns)       Min, fast (ns)
===================  ===================  ===================
``pul_data[30:25]``  2.868                1.047
``pul_data[24:0]``   2.905                1.130
===================  ===================  ===================

The shot field so changes no later than the other bits, and up to 83 ps
earlier at the fast corner, which the 0 ns hold budget of the law stream
covers. Every other arc is that of Section 15.3.

16.5 Power and drop
-------------------

At the sustained workload at 6.25 ns the macro draws 53.7 mW at the typical
corner (run 015), as release 1.2, and a law takes 107.4 nJ. The supply pins,
straps and feed points are those of release 1.2 (Section 15.4), and the
static drop is 0.117% (1.41 mV) on VDD and 0.096% on VSS.

16.6 Spare cells left
---------------------

After the change 366 spare cells are left. Groups 09, 20 and 11 beside the
law buffer lost their flops, multiplexers, gates and buffers, group 02 beside
the register file two NOR gates and an inverter, and groups 08, 10, 21 and
23 their buffers. The 56 spare flops left sit in the other 28 groups, with
their clock pins still tied.

16.7 Differences from release 1.2
---------------------------------

What a chip built around release 1.2 sees change in release 1.3 is listed
below.

=========================  ==================================================
Item                       Release 1.3 against release 1.2
=========================  ==================================================
Law word [30:25]           shot index k, was 0
``CAP.version``            0x03, was 0x02
Masks                      Metal1 to Metal5 and Via1 to Via4 new
Cells, pins, outline, LEF  unchanged
Shot field timing          clock to output 2.868 ns max slow, 1.047 ns min
                           fast (was a constant 0)
Scan                       chains 2 to 4 hold 917 flops, were 916; chains 5
                           to 7 hold 916, were 915
Spare cells                366 left, were 403
Power                      53.7 mW at the workload, unchanged
Views                      ``build/shot/views``
=========================  ==================================================

16.8 Release
------------

Release 1.3 is commit adb76ab. Its layout is the one that passed the whole
sign-off of ``signoff/txseq_160_shot.toml`` in run 015, with the kit's extra
DRC rules. ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of that
commit rebuilt the same layout, with the same DEF checksum, beside releases
1.0, 1.1 and 1.2, and gave SIGNOFF PASS for all four under the release bars
with nothing open (run 016). A clone holds no tags; the README gives the
commands that make them.

17 Release 1.4, low-power part
==============================

17.1 Function
-------------

Release 1.4 is a 140 MHz part with release 1.3's function, registers and
``CAP`` (0x0310_4002) at 37.7 mW at the workload, against 47.1 mW for
release 1.1 (TXSEQ Specification, Section 14). Every port and every SRAM pin
behaves cycle for cycle as in release 1.3, so the chip sees the same law
stream, sample bus, APB behaviour and law period of 320 cycles (2.285 us)
as with release 1.1, with the shot index of release 1.3. It is a new layout
in release 1.0's outline with its pins, pin order and LEF size (``make
lp-pins``). Its views are in ``build/lp/views`` and its configuration is
``signoff/txseq_lp.toml``.

17.2 Power
----------

At the sustained workload at 7.14 ns the macro draws 37.68 mW at the
typical corner (run 020), and a law takes 86.1 nJ against 107.6 nJ for
release 1.1. Over the whole ``modes`` run of the bench, which mixes Hadamard
and full-matrix laws with idle time, it draws 17.00 mW (20.38 mW for the
baseline). The tables below give the workload power by unit and by kind for
release 1.1 (run 010), the baseline of release 1.3's RTL laid out by the
release 1.4 scripts (run 017), and release 1.4, in mW.

==========================  ===========  ========  ===========
Unit                        Release 1.1  Baseline  Release 1.4
==========================  ===========  ========  ===========
couplant engines                  14.41     14.24        11.73
table strips                      12.76     12.74        12.58
part engine and row file           1.48      1.46         1.09
lanes                              1.86      1.70         1.78
compare tree                       1.48      1.50         1.44
law buffer                         1.00      1.05         0.52
register file                      0.10      0.10         0.06
surface store                      0.95      0.95         0.62
sample pipe                        2.83      3.34         2.87
APB bridge                         0.18      0.17         0.17
sequencer                          4.39      4.58         1.67
reset synchronizers                0.02      0.02         0.02
clock tree above the gates         4.66      5.60         2.17
other                              1.00      0.95         0.95
All                               47.12     48.40        37.68
==========================  ===========  ========  ===========

The tree below a unit's gates counts with the unit, and "clock tree above
the gates" is the part that runs in every cycle. "Other" holds the cells
that reach no register, gate or macro, such as hold buffers on port paths.

==========================  ===========  ========  ===========
Kind                        Release 1.1  Baseline  Release 1.4
==========================  ===========  ========  ===========
Flip-flop clock pins              15.78     15.82         9.86
Flip-flop data                     5.75      5.75         5.43
Tree buffers                      10.15     10.91         6.95
Clock gates                        0.35      0.35         0.27
SRAMs                             10.59     10.61        10.62
Combinational cells                4.50      4.95         4.55
==========================  ===========  ========  ===========

Leakage stays at 11 uW. The saving comes from clock pins and the tree: 54
new gates stop about 2,000 flip-flops in the cycles where their data do not
move, and 60% of the tree's power above the gates left with the
registers that now hang below gates.

17.3 Clocks and tree
--------------------

The clocks, uncertainties and modes are those of release 1.0. The table
below gives the ``clk`` tree of the baseline and of release 1.4 as built.

==========================  ==============  ==============
Figure                      Baseline        Release 1.4
==========================  ==============  ==============
Clock gates                 135             189
Tree buffers, leaves        2,156, 1,729    2,730, 2,054
Levels                      14              13
Insertion delay, slow       1.90-2.04 ns    2.03-2.21 ns
Tree wire                   198 mm          217 mm
Largest clock-pin slew      101 ps (slow)   85 ps (slow)
==========================  ==============  ==============

The tree of release 1.4 holds more buffers than the baseline's, since each
of the 54 new gates drives a subtree of its own, but most of them run only
while their gate is open. At sign-off the register clock skew is 0.247 ns,
the port skew 0.113 ns and the clock-pin slew 54 ps. The project's slew
check gives
181, 122 and 88 ps at the slow, typical and fast corners against bars of
230, 150 and 100 ps, the worst pin being an SRAM clock input. Every new gate
opens in shift, and the nine chains hold 920 or 919 flops on ``clk`` and 90
on ``pclk``.

17.4 Drop
---------

The supply pins, straps and feed points are those of release 1.0 (Section
4.1), generated from the part's own final DEF. The static drop is 0.094%
(1.13 mV), against 0.072% for release 1.1.

17.5 Port timing
----------------

The table below gives the worst arc of each interface from release 1.4's
views, read as in Section 6, beside release 1.1's.

================  =================  =================  =====================
Interface         Setup (ns)         Hold (ns)          Clock to output (ns)
                  slow, 1.1 / 1.4    slow, 1.1 / 1.4    max slow, 1.1 / 1.4
================  =================  =================  =====================
Sample bus in     -0.314 / -0.690    1.160 / 1.456      -
Sample bus out    -                  -                  3.360 / 4.422
Surface stream    1.315 / 1.137      1.127 / 1.469      2.726 / 3.756
Law stream        0.440 / 0.258      0.924 / 1.403      2.782 / 3.414
Trigger           0.632 / 0.149      1.118 / 1.367      3.746 / 3.910
APB               1.883 / 1.859      -0.072 / -0.044    1.109 / 1.116
================  =================  =================  =====================

The insertion delay of ``clk`` at the slow corner is 1.337 to 2.231 ns
against 0.729 to 1.910 ns, which moves the arcs of the core clock by about
0.32 ns at their late end, and the downsizing stage spent slack on the
output paths, most on the sample bus, whose clock-to-output time grew by
1.06 ns. Counted from the mean clock arrival at the registers, as the
budgets are, every arc meets its budget (sign-off, run 020). A chip that
balanced its launching registers to release 1.1's insertion delay must move
them about 0.3 ns later for release 1.4. At the fast corner the minimum
clock-to-output times are 1.174 ns on the law stream (1.024 ns for release
1.1) and 1.322 ns on the sample bus (1.158 ns), so hold at the chip's
registers gains.

17.6 Differences from releases 1.1 and 1.3
------------------------------------------

What a chip built around release 1.1 or release 1.3 sees change in release
1.4 is listed below.

=========================  ==================================  ==================================
Item                       Against release 1.1                 Against release 1.3
=========================  ==================================  ==================================
Function, registers        shot index in law word [30:25],     unchanged
                           ``CAP.version`` 0x03
Clock                      7.14 ns, unchanged                  7.14 ns, was 6.25 ns
Power at the workload      37.68 mW, was 47.1 mW               37.68 mW, was 53.7 mW at 6.25 ns
Energy per law             86.1 nJ, was 107.6 nJ               86.1 nJ, was 107.4 nJ
Insertion delay, slow      1.337 to 2.231 ns, was 0.729 to     was the grade's (Section 15.2)
                           1.910 ns
Port timing                Section 17.5                        as for release 1.1
Layout, masks              new layout, all masks               new layout, all masks
Pins, outline, LEF size    unchanged                           unchanged
Spare cells                30 groups of 13 (390 cells), none   30 groups, none used (the grade
                           before                              has 31, release 1.3 used 37 cells)
Scan                       nine chains, 920 and 919 flops on   nine chains, 920 and 919 flops on
                           ``clk``, 90 on ``pclk``             ``clk``, 90 on ``pclk``
Drop                       0.094%, was 0.072%                  0.094%, was 0.117%
Views                      ``build/lp/views``                  ``build/lp/views``
=========================  ==================================  ==================================

17.7 Release
------------

Release 1.4 is commit 1f05083. ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone rebuilt the five layouts, releases 1.0 to 1.3 with the DEF
checksums of runs 007, 010, 013 and 015, and gave SIGNOFF PASS for all five
under the release bars, with the own checks, engine runs, equivalences and
the lock-step run passing (run 020, which also records a stop on a full
disk and the steps run again). The sequential proof of the release 1.4 RTL
against release 1.3's is open, as the README says.



18 Release 1.5, compact low-power part
======================================

18.1 Function and slot
----------------------

Release 1.5 is release 1.4's function, registers, ``CAP`` (0x0310_4002),
law stream, sample bus and law period (320 cycles, 2.285 us) in the chip's
smaller slot of 1,716.00 x 1,224.72 um, 79.9% of release 1.0's die (TXSEQ
Specification, Section 15). Every port keeps its name, its edge and its
place in the order along that edge, so the chip's routes to the block
keep their topology, but every pin moves. Its views are in
``build/compact/views`` and its configuration is
``signoff/txseq_compact.toml``.

18.2 Pin map
------------

The table below gives each interface's pins in the slot, measured from the
die's lower left corner to the pin centres.

==============  =====  ===========================  =======  ============================
Interface       Edge   Along the edge (um)          Pitch    Layers
==============  =====  ===========================  =======  ============================
``smp_in_*``    west   y 1,189.44 down to 1,028.16  0.84 um  Metal3 and Metal5 alternating
``smp_out_*``   east   as ``smp_in_*``              0.84 um  as ``smp_in_*``
``srf_*``       east   y 947.94 to 1,019.34         2.1 um   Metal3
``pul_*``       south  x 1,230.72 to 1,309.92       2.4 um   Metal4
north group     north  x 1,134.72 to 1,405.92       2.4 um   Metal4
VDD, VSS        top    TopMetal1 straps             75.6 um  TopMetal1
==============  =====  ===========================  =======  ============================

The north group holds ``scan_in``, the APB, the clocks and resets,
``test_mode``, ``scan_en``, ``shot_trigger``, ``law_ready`` and
``scan_out`` in release 1.0's order, over the middle of the east part of
the block, where the registers and the sequencer sit. The ``srf_*`` pins
stand below the sample bus, as in release 1.0, above the surface store.

18.3 Power
----------

At the sustained workload at 7.14 ns the macro draws 37.21 mW at the
typical corner (run 021), and a law takes 85.0 nJ. The tables below give
the workload power by unit and by kind for release 1.4 (run 020) and
release 1.5, in mW.

==========================  ===========  ===========
Unit                        Release 1.4  Release 1.5
==========================  ===========  ===========
couplant engines                  11.73        11.31
table strips                      12.58        12.33
part engine and row file           1.09         1.12
lanes                              1.78         1.87
compare tree                       1.44         1.46
law buffer                         0.52         0.51
register file                      0.06         0.06
surface store                      0.62         0.60
sample pipe                        2.87         3.52
APB bridge                         0.17         0.17
sequencer                          1.67         1.66
reset synchronizers                0.02         0.02
clock tree above the gates         2.17         2.20
other                              0.95         0.40
All                               37.68        37.21
==========================  ===========  ===========

==========================  ===========  ===========
Kind                        Release 1.4  Release 1.5
==========================  ===========  ===========
Flip-flop clock pins               9.86         9.88
Flip-flop data                     5.43         5.85
Tree buffers                       6.95         6.85
Clock gates                        0.27         0.27
SRAMs                             10.62        10.61
Combinational cells                4.55         3.75
==========================  ===========  ===========

The shorter wires of the smaller die take 0.8 mW off the combinational
cells, 0.55 mW of it in the cells that reach no register (mostly hold
buffers on port paths), and the engines lose 0.4 mW. The sample pipe gains
0.65 mW, most of it in the data of its flip-flops: the 384 nets of its two
stages run at 0.84 um instead of 2.1 um, and their extracted capacitance at
the typical corner is 6.31 pF against 3.85 pF in release 1.4.

18.4 Clocks and tree
--------------------

The tree is built with release 1.4's settings (leaf clusters of 60 um,
cells up to ``sg13g2_buf_8`` below the root), and each SRAM's clock branch
ends with a buffer beside its pin, since in the column strips stand
between a branch's tap and its pin. The table below compares the trees
and the repair buffers as built and routed.

=================================  ==============  ==============
Figure                             Release 1.4     Release 1.5
=================================  ==============  ==============
Tree buffers on ``clk``, levels    2,730, 13       2,338, 13
Routed wire of the clock nets      232 mm          215 mm
Insertion delay, slow              1.337-2.231 ns  1.237-2.227 ns
Register clock skew (sign-off)     0.247 ns        0.221 ns
Port skew (sign-off)               0.113 ns        0.105 ns
Clock-pin slew (sign-off)          54 ps           55 ps
Worst clock pin, slow/typ/fast     181/122/88 ps   168/105/70 ps
Hold buffers in the final layout   1,102           975
Placed cells, routed wire          42,496, 2,574   41,350, 2,238
                                   mm              mm
=================================  ==============  ==============

The clock-net wire and the placed cells are counted the same way on both
final DEFs. Every gate opens in shift, and the nine chains hold 920 or 919
flops on ``clk`` and 90 on ``pclk``. The spare cells follow release 1.4's
rule (four groups at each of the three densest modules and a grid over
the rest): 29 groups, 377 cells, 1.00% of the standard cells, where
release 1.4's grid found one spot more (30 groups).

18.5 Drop
---------

The supply grid is drawn for the slot, with TopMetal1 straps at release
1.0's pitch as supply pins and Metal5 straps that stop under the bus, and
the feed points are generated from the part's own final DEF. The static
drop is 0.114% (1.36 mV), against 0.094% for release 1.4.

18.6 Port timing
----------------

The table below gives the worst arc of each interface from release 1.5's
views, read as in Section 6, beside release 1.4's.

================  =================  =================  =====================
Interface         Setup (ns)         Hold (ns)          Clock to output (ns)
                  slow, 1.4 / 1.5    slow, 1.4 / 1.5    max slow, 1.4 / 1.5
================  =================  =================  =====================
Sample bus in     -0.690 / -0.817    1.456 / 1.443      -
Sample bus out    -                  -                  4.422 / 4.495
Surface stream    1.137 / 1.161      1.469 / 1.461      3.756 / 3.121
Law stream        0.258 / 0.228      1.403 / 1.276      3.414 / 3.262
Trigger           0.149 / 0.141      1.367 / 1.424      3.910 / 3.783
APB               1.859 / 2.089      -0.044 / -0.078    1.116 / 1.140
================  =================  =================  =====================

The insertion delay of ``clk`` moves by at most 0.1 ns, so a chip that
balanced its launching registers for release 1.4 needs no change. Counted
from the mean clock arrival at the registers, as the budgets are, every arc
meets its budget (sign-off, run 021). At the fast corner the minimum
clock-to-output times are 1.155 ns on the law stream (1.174 ns for release
1.4) and 1.314 ns on the sample bus (1.322 ns).

18.7 Differences from release 1.4
---------------------------------

What a chip built around release 1.4 sees change in release 1.5 is listed
below.

=========================  ===========================================
Item                       Release 1.5 against release 1.4
=========================  ===========================================
Function, registers        unchanged
Outline, LEF size          1,716.00 x 1,224.72 um, was 1,911.84 x
                           1,375.92 um
Pins                       names, edges and order unchanged, every
                           place moved (Section 18.2), sample bus at
                           0.84 um, was 2.1 um
Power at the workload      37.21 mW, was 37.68 mW
Energy per law             85.0 nJ, was 86.1 nJ
Port timing                Section 18.6
Insertion delay, slow      1.237 to 2.227 ns, was 1.337 to 2.231 ns
Drop                       0.114%, was 0.094%
Spare cells                29 groups (377 cells), was 30 (390)
Scan                       unchanged, nine chains, 920 and 919 flops on
                           ``clk``, 90 on ``pclk``
Layout, masks              new layout, all masks
Views                      ``build/compact/views``, was ``build/lp/views``
=========================  ===========================================

18.8 Release
------------

Release 1.5 is commit 55aa852. ``make signoff SIGNOFF_FLAGS=--release``
in one call in a clean clone rebuilt the six layouts, releases 1.0 to 1.4
with their DEF checksums, and gave SIGNOFF PASS for all six under the
release bars, with the own checks, engine runs, equivalences and release
1.4's lock-step run passing (run 022). The sequential proof of release
1.4's RTL against release 1.3's stays open, as the README says; release
1.5 carries that RTL unchanged.


19 Release 1.6, memory self-test
================================

19.1 Function
-------------

Release 1.6 is release 1.5 with a memory self-test of the six SRAMs
(TXSEQ Specification, Section 16). Its registers, start rules and
results are given in the TXSEQ Interface Specification, Section 6.4, and
``CAP`` reads 0x0410_4002. The function, law stream, sample bus, law period
and every pin are release 1.5's: the LEF equals release 1.5's in size and
in every pin shape (``make bist-pins``). Its views are in
``build/bist/views`` and its configuration is ``signoff/txseq_bist.toml``.

19.2 Test programme
-------------------

The self-test screens every macro at the core clock in one start and needs
no pin beyond the APB, the clocks and the resets. A test programme runs
the steps below with both clocks running.

=====  ===============================================  =====================================
Step   Action                                           Time
=====  ===============================================  =====================================
1      Assert ``rst_n`` and ``presetn`` for at least     80 ns, then about 100 ns until the
       80 ns, then release both (Section 8.1 of the      bridge accepts accesses
       interface specification)
2      Optionally read ``CAP`` (0x000) and check         one access, 6 to 9 ``pclk`` cycles
       0x0410_4002
3      Write 0x0000_0001 to ``BIST_CTRL`` (0x048) with   one access; ``apb_pslverr`` = 0
       ``apb_pstrb[0]`` = 1                              means the start was accepted
4      Wait, or poll ``BIST_STATUS`` (0x04C) until       6,406 ``clk`` cycles from the accepted
       ``done`` (bit 1) is 1                             start, 45.74 us at 7.14 ns
5      Read ``BIST_STATUS``. ``fail`` (bit 2) at 0       one access
       passes the die
6      On a failure, read ``BIST_RESULTm`` for each      one access each
       macro m whose bit 8 + m of ``BIST_STATUS`` is 1
=====  ===============================================  =====================================

After a reset no frame runs and no law is buffered, so the start of step
3 is always accepted. The whole sequence takes about 47 us at 7.14 ns with
a 50 MHz ``pclk``. The test's length is set by the 25 operations on each of
256 words and does not depend on the content, so a single read of
``BIST_STATUS`` after 46 us may replace the polling. A result word names
the macro's first failing read: address (bits 7 to 0), lowest failing bit
(bits 21 to 16) and March element (bits 27 to 24), which locate the failing
cell or decoder for failure analysis.

19.3 State after the test
-------------------------

The test leaves each strip holding zero, the surface store 0x5555_5555
and the law buffer 0x1_5555 in every word. The stored surface is
discarded at the start, so ``STATUS.srf_valid`` and ``STATUS.srf_count``
read 0, the law buffer is empty, and ``law_ready`` is 0. The configuration
registers and the element mask keep their values. Hadamard and
full-matrix frames can start at once, while a focal frame needs a new
surface first. The results hold until the next start or core reset, and
an APB reset alone keeps them.

19.4 Power during the test
--------------------------

With all six macros accessed in every cycle, the macro draws
54.47 mW at the typical corner from the accepted start to the
done bit, 35.43 mW of it in the SRAMs, and a test takes
2.49 uJ. The static drop during the test is 0.110% (1.32 mV), against
the limit of 3% (``signoff/txseq_bist_selftest.toml``, run 023). At the
workload, with the test idle, the macro draws 37.07 mW (release
1.5: 37.21 mW), since the comparators see the capture registers only in
the cycle of a test read and every new register has a clock gate that
opens only while the test runs or on a write to it.

The tables below give the workload power by unit and by kind for release
1.5 (run 021) and release 1.6 (run 023, ``make power-table``), in mW.

==========================  ===========  ===========
Unit                        Release 1.5  Release 1.6
==========================  ===========  ===========
couplant engines                  11.31        10.97
table strips                      12.33        12.43
part engine and row file           1.12         1.14
lanes                              1.87         1.71
compare tree                       1.46         1.49
law buffer                         0.51         0.52
register file                      0.06         0.07
surface store                      0.60         0.61
sample pipe                        3.52         3.15
APB bridge                         0.17         0.18
sequencer                          1.66         1.64
reset synchronizers                0.02         0.02
self-test                             -         0.03
clock tree above the gates         2.20         2.33
other                              0.40         0.80
All                               37.21        37.07
==========================  ===========  ===========

==========================  ===========  ===========
Kind                        Release 1.5  Release 1.6
==========================  ===========  ===========
Flip-flop clock pins               9.88         9.81
Flip-flop data                     5.85         5.75
Tree buffers                       6.85         6.48
Clock gates                        0.27         0.30
SRAMs                             10.61        10.61
Combinational cells                3.75         4.13
==========================  ===========  ===========

The self-test's own cells draw 0.03 mW, mostly in the clock pins of its
13 clock gates. The other units move by up to 0.37 mW (the sample pipe)
and the cells outside any unit by 0.40 mW on the new placement. These
moves were not traced further.

19.5 Layout
-----------

The layout keeps release 1.5's column arrangement, supply grid, pins,
constraints and tree settings. The self-test adds 2,513 cells and
38,266 um2 to the synthesized netlist (estimate 2,800 cells and
45,000 um2), 342 flip-flops among them. The placer put the controller
about 200 um west of the register file, in the middle of the east part,
the strips' collars at the east mouths of their channels, and the surface
store's and law buffer's collars beside those macros' pin registers
(``doc/txseq_bist_units.png``). The table below compares the layout with
release 1.5's.

=================================  ==============  ==============
Figure                             Release 1.5     Release 1.6
=================================  ==============  ==============
Synthesized cells, flip-flops      32,124, 7,445   34,637, 7,787
Utilization, routed                63.1%           65.2%
Nets past a strip row, at most     209             202
Tree buffers on ``clk``, levels    2,338, 13       2,465, 13
Hold buffers in the final layout   975             834
Placed cells                       41,350          44,177
Setup slack, slow corner           +0.118 ns       +0.134 ns
Hold slack, fast corner            +0.114 ns       +0.118 ns
Static drop at the workload        0.114%          0.109%
Register clock skew (sign-off)     0.221 ns        0.252 ns
Port skew (sign-off)               0.105 ns        0.131 ns
Clock-pin slew (sign-off)          55 ps           68 ps
=================================  ==============  ==============

19.6 Differences from release 1.5
---------------------------------

What a chip built around release 1.5 sees change in release 1.6 is listed
below.

=========================  ===========================================
Item                       Release 1.6 against release 1.5
=========================  ===========================================
Function                   memory self-test added, started from the APB
Registers                  ``BIST_CTRL``, ``BIST_STATUS``,
                           ``BIST_RESULT0`` to ``BIST_RESULT5`` at
                           0x048 to 0x064, ``CAP`` 0x0410_4002
Outline, LEF, pins         unchanged, every pin shape equal
Power at the workload      37.07 mW, was 37.21 mW
Scan                       nine chains, 963 and 962 flops on ``clk``,
                           90 on ``pclk``
Layout, masks              new layout, all masks
Views                      ``build/bist/views``, was
                           ``build/compact/views``
=========================  ===========================================

19.7 Release
------------

Release 1.6 is commit 7b35498. ``make signoff SIGNOFF_FLAGS=--release``
in one call in a clean clone checked the disk, rebuilt the seven layouts,
releases 1.0 to 1.5 with their DEF checksums, and gave SIGNOFF PASS for
all seven under the release bars, with the own checks, engine runs,
equivalences and both lock-step runs passing (run 024). The sequential
proofs of release 1.4's RTL against release 1.3's and of release 1.6's
against release 1.4's stay open, as the README says.


20 Release 1.7, double-buffered table
=====================================

20.1 Function
-------------

Release 1.7 is release 1.6 with the couplant table doubled into two banks
of four strips and the surface store on the kit's two-port macro, so that
a focal frame loads the next column's table while the lanes compare the
present one (TXSEQ Specification, Section 17). The law values, the law
stream, the sample bus, the law period of 320 cycles within a column, the
constraints, the port budgets and the scan modes are release 1.6's. What
changes for the chip is the outline and the place of every pin, the law
timing at column boundaries, a few registers and the self-test of ten
macros. Its views are in ``build/dbuf/views`` and its configuration is
``signoff/txseq_dbuf.toml``.

Release 1.7 is commit e18f986 (run 029). Its layout was built at
commit fe81d61, whose whole sign-off was recorded in a clean clone (run
028, final DEF MD5 174417ead31dd1369a80bc39f4ddf272), and the figures
below that depend on the layout come from that run and from the views of
the same DEF. The first release 1.7, commit f5af2dd (run 027), raised
``srf_ready`` a cycle after ``STATUS.busy`` fell and is replaced by it.

20.2 Outline and pin map
------------------------

The ten macros take 891,200 um2, 44% of release 1.5's core, so release 1.7
does not fit release 1.5's slot of 1,716.00 x 1,224.72 um. Its die is
2,302.08 x 1,655.64 um (3,811,416 um2), 1.34 times the slot in width and
1.35 times in height (TXSEQ Specification, Section 17.10), and the chip's
floorplan must give it a place of its own. Every port keeps release 1.0's
name, edge, layer and place in the order along its edge, so the chip's
routes to the block keep their topology, but every pin moves. The table
below gives each interface's pins, measured from the die's lower left
corner to the pin centres.

==============  =====  ===========================  =======  ============================
Interface       Edge   Along the edge (um)          Pitch    Layers
==============  =====  ===========================  =======  ============================
``smp_in_*``    west   y 1,620.36 down to 1,459.08  0.84 um  Metal3 and Metal5 alternating
``smp_out_*``   east   as ``smp_in_*``              0.84 um  as ``smp_in_*``
``srf_*``       east   y 194.88 to 266.28           2.1 um   Metal3
``pul_*``       south  x 1,111.68 to 1,190.88       2.4 um   Metal4
north group     north  x 1,015.68 to 1,286.88       2.4 um   Metal4
VDD, VSS        top    TopMetal1 straps             75.6 um  TopMetal1
==============  =====  ===========================  =======  ============================

The north group holds ``scan_in``, the APB, the clocks and resets,
``test_mode``, ``scan_en``, ``shot_trigger``, ``law_ready`` and
``scan_out`` in release 1.0's order (Section 3.1). The sample bus runs in
the band above the strips, the ``srf_*`` pins stand at the east edge over
the surface store and the ``pul_*`` pins at the south edge over the law
buffer (TXSEQ Specification, Section 17.11). ``make dbuf-pins`` holds the
LEF to this outline and to release 1.0's names, directions, edges, layers
and order, and fails on a LEF in which two pins of one edge change places.
The LEF is also held to the final DEF, as in Section 2, and it obstructs
Metal1 to TopMetal1 over the whole die and draws nothing on TopMetal2.

20.3 Supplies
-------------

The supply pins are 30 VDD and 30 VSS straps on TopMetal1, 2.2 um wide, at
release 1.0's pitch of 75.6 um, with VDD at x = 66.28 + 75.6 k um and VSS
at x = 28.48 + 75.6 k um (k = 0 to 29). They run over the core height,
between y = 14.5 um and 1,641.2 um, and unlike release 1.0 the grid has no
short segments beside the macros. Release 1.6 had 22 and 23 such straps.
The chip's TopMetal2 straps are assumed as in Section 4.1, one VDD and one
VSS strap every 120 um, which gives 420 feed points on VDD and 390 on VSS,
generated from the level's final DEF into
``signoff/txseq_dbuf_power.toml``.

At the workload the static drop is 0.073% (0.88 mV, run 028), against
0.109% for release 1.6 and the limit of 3%.

20.4 Law timing at column boundaries
------------------------------------

Within a column the laws of a focal frame are ready 320 cycles apart, as
before. In release 1.6 the first law of a column came L + 240 cycles after
the last law of the column before, where L is ``LOAD_CYCLES``. In release
1.7 it comes

   G(R) = max(320, L - 320 (R - 1))

cycles after it, R being the rows of the frame, as long as the law buffer
has room (TXSEQ Specification, Section 17.5). A boundary therefore costs
one law period once the rows cover the load. The gaps at one, two and
three couplant engines are given below in ``clk`` cycles.

=========  =====  =====  =====  =====  ==================  ================
Engines    L      G(1)   G(4)   G(8)   Rows for a gap of   Release 1.6,
                                       320                 L + 240
=========  =====  =====  =====  =====  ==================  ================
1          4,113  4,113  3,153  1,873  13                  4,353
2          2,065  2,065  1,105  320    7                   2,305
3          1,385  1,385  425    320    5                   1,625
=========  =====  =====  =====  =====  ==================  ================

The bench's column frames of 3, 7 and 8 rows at one and three engines gave
gaps equal to G(R), and the 4 columns by 8 rows of ``workload_deep`` at
two engines gave 320 cycles (run 025). The workload frame, 4 columns by 4
rows at two engines, takes 9,577 cycles against 13,177 in release 1.6. A
frame of several columns ends sooner, so ``STATUS.busy`` falls earlier and
a register polled through a frame returns its values at other points of
the frame. A pulser stall that fills the law buffer holds the compares and
never the load.

``srf_ready`` is 1 from the first cycle with ``STATUS.busy`` at 0, where
releases 1.0 to 1.6 raise it a cycle later (TXSEQ Interface
Specification, Sections 2 and 12). A surface source that waits for
``srf_ready`` needs no change. When a first point and a focal start are
performed in that cycle, the point is taken and the start refused.

20.5 Software changes
---------------------

The register changes against release 1.6 are listed below (TXSEQ Interface
Specification, Section 12). Every other register, field and access time is
release 1.6's.

=====================================  =============================================================
Item                                   Release 1.7
=====================================  =============================================================
``CAP``                                0x0510_4012 at two engines, with version 0x05 and bit 4
                                       (``banked``) at 1
``BIST_STATUS.macro_fail``             bits [17:8], one for each of ten macros, were [13:8]
``BIST_RESULT6`` to ``BIST_RESULT9``   0x068 to 0x074, the strips of bank 1
``BIST_RESULT0`` to ``BIST_RESULT3``   the strips of bank 0
``BIST_RESULT4`` bit 28                the port of the surface store's first failing read, 0 for A
                                       and 1 for B, and 0 in every other result
Unmapped addresses                     0x078 to 0xFFC, were 0x068 to 0xFFC
=====================================  =============================================================

The test programme of Section 19.2 holds with three changes. Step 2 checks
0x0510_4012, step 6 reads ``BIST_RESULTm`` for m = 0 to 9, and a result of
the surface store gives its port in bit 28. The surface store reads on
port B in March elements 3, 4, 9 and 10 only, so bit 28 is 1 exactly when
the element field (bits 27 to 24) holds one of these. The test still takes
6,406 ``clk`` cycles from the accepted start to ``done`` (run 028), and
the state after it is that of Section 19.3, with bank 1's strips holding
zero like bank 0's.

20.6 Self-test coverage
-----------------------

All ten macros run release 1.6's March table in lock-step, one operation a
cycle (TXSEQ Specification, Sections 16.2 and 17.8). The surface store
runs each operation on one port while the other port is idle with its
``MEN`` at 0. The ports alternate from one step of an element to the next,
starting on port A in the ascending elements and on port B in the
descending ones (3, 4, 9 and 10). On the solid background every cell is
therefore read as 0 and as 1 through each port, by port A in elements 1
and 2 and by port B in elements 3 and 4, and the checkerboard elements
repeat this. Both ports write both values, and each write is read back
before the cell is written again. The operations, their order and the
length of the test are release 1.6's, and only the port of each operation
is new.

The reference model was run with each fault confined to one port (``make
dbuf-model-test``). A read stuck at 0 or 1 and a write that fails to rise
or fall are found in elements 1 to 5 on either port, on all 8,192 cells,
and an address fault of either port's decoder on each of the 240 ordered
pairs of the first 16 words, which hold every combination of order and
parity. The trial layout's alternation by element, even elements on port A
and odd ones on port B, missed a read stuck at 0 and a fall that fails on
port B in 4,096 cells each, and a rise that fails on port A in 2,048. Fault
sets 2 and 3 of the bench plant two of these cells, and both are found in
element 4 on port B.

Faults that need both ports at once are not covered. These are a read and
a write of one cell in the same cycle and any interference between the
ports, such as a write on one port that disturbs a read on the other or
two reads in the same cycle. The test runs one port at a time, so it
cannot show them. The function never writes on one port while the other
reads, but it reads on both ports in the same cycles during an overlapped
load, so a focal frame of two or more columns is the only operation that
exercises them, and a chip test can reach them only by running such a
frame and comparing its laws.

20.7 Port timing
----------------

The table below gives the worst arc of each interface from release 1.7's
views, read as in Section 6, beside release 1.6's (``build/bist/views``,
the layout of run 023). The release 1.7 figures are those of the layout of
commit fe81d61 (run 028), read by ``flow/port_timing.py``.

================  =================  =================  =====================
Interface         Setup (ns)         Hold (ns)          Clock to output (ns)
                  slow, 1.6 / 1.7    slow, 1.6 / 1.7    max slow, 1.6 / 1.7
================  =================  =================  =====================
Sample bus in     -0.760 / -0.071    1.524 / 1.573      -
Sample bus out    -                  -                  4.523 / 3.829
Surface stream    1.106 / 1.126      1.560 / 1.607      3.823 / 4.276
Law stream        0.564 / -0.087     1.391 / 1.501      3.227 / 3.502
Trigger           0.090 / 0.154      1.067 / 1.519      3.952 / 4.094
APB               2.060 / 1.921      -0.076 / -0.056    1.307 / 1.154
Scan, chains 0-7  -0.917 / -0.832    1.670 / 1.662      -
Scan, chain 8     0.323 / 0.335      -0.116 / -0.145    -
================  =================  =================  =====================

The insertion delay of ``clk`` at the slow corner is 1.314 to 2.386 ns
against 1.271 to 2.294 ns for release 1.6, and that of ``pclk`` is 0.409
to 0.429 ns. At
the fast corner the minimum clock-to-output times are 1.265 ns on the law
stream (1.181 ns for release 1.6), 1.216 ns on the sample bus (1.371 ns)
and 0.431 ns on the APB (0.443 ns).

The budgets count from the mean clock arrival at the registers, which the
sign-off's timing gives as 2.234 ns at the slow corner and 0.932 ns at the
fast one for ``clk`` (run 028). The sign-off times every port against its
budget and derates cells and wires by 5%, which the views do not carry.
Its worst output paths leave 1.54 ns of setup and 0.18 ns of hold, and the
input paths lie within the block's worst slacks of +0.282 ns of setup and
+0.110 ns of hold, the latter on the sample bus input ``smp_in_data[135]``.
The chip's timing should derate the views as it derates its own paths.

The views of each corner are written in a session of their own, so the
fast view carries the fast corner's delays. Of the 569 signal ports, 551
carry arcs. The 18 without are the six inputs that reach no cell, the nine
``scan_out`` ports, ``scan_en`` and ``test_mode``, which function mode
holds at 0, and ``pul_data[31]``, which is tied to 0, the same set as in
release 1.6.

20.8 Power
----------

At the sustained workload the macro draws 49.62 mW at the typical corner
over the workload run's window of 68,382 ns (run 028), which is 3,393 nJ
against 3,488 nJ for release 1.6 (37.07 mW over 94,086 ns) and the level's
limit of 3,750 nJ. The same work ends 27% sooner, so the power rises and
the energy falls by 2.7%. The supply current at 1.2 V is about 41 mA,
and the leakage is 13.3 uW. The tables below give the workload power by
unit and by kind for release 1.6 (run 023) and release 1.7 (run 028), both
split by ``flow/power_table.py``, in mW.

==========================  ===========  ===========
Unit                        Release 1.6  Release 1.7
==========================  ===========  ===========
couplant engines                  10.97        16.57
table strips                      12.43        15.13
part engine and row file           1.14         1.52
lanes                              1.71         2.88
compare tree                       1.49         2.15
law buffer                         0.52         0.73
register file                      0.07         0.08
surface store                      0.61         0.72
sample pipe                        3.15         4.22
APB bridge                         0.18         0.17
sequencer                          1.64         2.30
reset synchronizers                0.02         0.02
self-test                          0.03         0.07
clock tree above the gates         2.33         2.86
other                              0.80         0.20
All                               37.07        49.62
==========================  ===========  ===========

==========================  ===========  ===========
Kind                        Release 1.6  Release 1.7
==========================  ===========  ===========
Flip-flop clock pins               9.81        13.57
Flip-flop data                     5.75         7.61
Tree buffers                       6.48         9.62
Clock gates                        0.30         0.42
SRAMs                             10.61        12.18
Combinational cells                4.13         6.22
==========================  ===========  ===========

Over the window the couplant engines take 1,133 nJ against 1,032 nJ, since
they now run while the lanes compare, and the table strips take 1,035 nJ
against 1,169 nJ. The other moves were not traced further.

20.9 Layout
-----------

The layout uses the ``pairs`` arrangement of the specification, Section
17.11, with release 1.6's supply grid style, constraints and tree
settings. Two settings are its own. The scan port cells are kept out of the
repairs, and after the downsizing the electrical repair runs again and the
last hold repair reads the fast corner with the coupling taken as zero,
because the stage's closing route moves the neighbours of the wires that it
routes again. The table below compares the layout with release 1.6's. The
release 1.7 figures are those of the layout of commit fe81d61, from the
sign-off of run 028, its final DEF, its tree log and ``make
dbuf-floorplan-check``. The cells of both releases are the sign-off's
count of the netlist, which leaves out the macros.

=================================  ==============  ==============
Figure                             Release 1.6     Release 1.7
=================================  ==============  ==============
Die (um)                           1,716.00 x      2,302.08 x
                                   1,224.72        1,655.64
Cells of the netlist, flip-flops   34,631, 7,787   37,691, 8,445
Utilization, routed                65.2%           49.2%
Nets past a strip row, at most     202             332
Tree buffers on ``clk``, levels    2,465, 13       2,881, 14
Hold buffers in the final layout   834             1,213
Placed cells                       44,177          49,147
Setup slack, slow corner           +0.134 ns       +0.282 ns
Hold slack, fast corner            +0.118 ns       +0.110 ns
Static drop at the workload        0.109%          0.073%
Register clock skew (sign-off)     0.252 ns        0.370 ns
Port skew (sign-off)               0.131 ns        0.176 ns
Clock-pin slew (sign-off)          68 ps           56 ps
=================================  ==============  ==============

The ceiling for the nets past a strip row is 1,465 in release 1.7 and was
300 in release 1.6. The nine chains hold 1,045 or 1,044 flops on ``clk``
and 90 on ``pclk``, and every SRAM's ``MEN`` is held at 0 while
``scan_en`` is 1, so a scan shift neither writes nor reads a macro.

20.10 Differences from release 1.6
----------------------------------

What a chip built around release 1.6 sees change in release 1.7 is listed
below.

=========================  ===========================================
Item                       Release 1.7 against release 1.6
=========================  ===========================================
Function                   next column loaded during the compares,
                           laws at column boundaries after G(R)
                           cycles, were L + 240 (Section 20.4)
Surface stream             ``srf_ready`` 1 from the first cycle with
                           ``STATUS.busy`` at 0, was a cycle later
                           (Section 20.4)
Registers                  ``CAP`` 0x0510_4012, ``BIST_RESULT6`` to
                           ``BIST_RESULT9``, ``BIST_STATUS`` bits
                           [17:8], ``BIST_RESULT4`` bit 28, unmapped
                           from 0x078 (Section 20.5)
Self-test                  ten macros, the surface store on both ports,
                           which alternate by operation (Section 20.6)
Outline, LEF size          2,302.08 x 1,655.64 um, was 1,716.00 x
                           1,224.72 um, outside release 1.5's slot
Pins                       release 1.0's names, edges, layers and
                           order, every place moved (Section 20.2)
Supply pins                30 VDD and 30 VSS straps, were 22 and 23
Feed points, 120 um        420 on VDD and 390 on VSS, were 220 and 230
Port timing                Section 20.7
Power at the workload      49.62 mW, was 37.07 mW
Workload energy            3,393 nJ, was 3,488 nJ
Scan                       nine chains, 1,045 and 1,044 flops on
                           ``clk`` and 90 on ``pclk``, no SRAM access
                           in a shift
Layout, masks              new layout, all masks
Views                      ``build/dbuf/views``, was
                           ``build/bist/views``
=========================  ===========================================

20.11 Views and status
----------------------

``make views`` builds release 1.7's views with the others, after its
layout. ``make dbuf-views`` builds the same views from the routed layout
as it stands and runs ``make dbuf-pins``, without laying the level out
again after an edit of the Makefile. ``make dbuf-pins`` needs release
1.0's views, which ``make views`` builds. On the layout of commit fe81d61
(runs 028 and 029) the LEF passed its check against the final DEF (571
ports as placed, 563 signal pins with antenna figures, 6 unconnected),
both SDC files were read alone with every end timed, and ``make
dbuf-pins`` found the 571 pins with release 1.0's edges, layers and order
in the outline.

The layout of commit fe81d61 passed the whole sign-off in a clean clone,
recorded as run 028 with SIGNOFF PASS and 29 checks, and the layout
figures of Sections 20.3 and 20.7 to 20.10 come from it. Release 1.7 is
commit e18f986, which adds that run's record row. In a clean clone of that
commit ``signoff run signoff/txseq_dbuf.toml --release`` rebuilt the
layout with run 028's DEF checksum and gave SIGNOFF PASS with 30 checks,
and the level's own checks passed (run 029).
