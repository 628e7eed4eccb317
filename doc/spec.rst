=====================
TXSEQ Specification
=====================

:Block: ``txseq``, transmit focal-law sequencer
:Process: IHP SG13G2
:Core clock: 140 MHz (``clk``, 7.14 ns)
:APB clock: 50 MHz (``pclk``, 20 ns)
:Status: RTL frozen at commit 03cc6c6
:Outline: die 1,911.84 x 1,375.92 um (2.631 mm2), core 1,882.08 x 1,345.68 um,
          46% starting utilization


1 Design
========

TXSEQ is the transmit focal-law sequencer of a 64-element phased-array
ultrasonic flaw detector. It turns a part surface measured by the imaging
block into a transmit delay for each element and sends the delays to the
pulser front end, one shot at a time. It is one flat hard macro with no
hardened partition.

The datapath works on one focal column at a time. A window of 64 stored
surface points gives the candidate entry points for the column. The couplant
engines compute the couplant-leg time from each of the 64 elements to each
candidate and write it into a table of four SRAM strips. For each focal point
of the column, the part engine computes the part-leg time from each candidate
to the focal point into a row file of 64 entries. Sixteen lanes add the two
legs for sixteen candidates a cycle, and a compare tree keeps the least sum
for each element. By Fermat's principle this sum is the element's time of
flight. The law buffer holds the element times of two laws and forms the
delays while it drains them to the pulser on a trigger.

The same engines serve two other modes. In Hadamard mode each focal point is
a virtual source, and its law is fired as 64 shots with encoded polarities.
In full-matrix mode each element fires alone, one shot per element.

The block contains the units listed below. The cell and flop counts come
from the first synthesis of the full RTL (run 001, commit 229b984, two
couplant engines), run with the modules kept so that each unit is counted
apart. They are taken before scan insertion and include buffers and ties.

=====================================  =============================================================  ======  =====
Unit                                   Function                                                       Cells   Flops
=====================================  =============================================================  ======  =====
``txseq_dist_engine``, couplant (2)    distance and time, one result a cycle, loading the table       12,058  2,598
``txseq_dist_engine``, part            distance and time, one result a cycle, filling the row file    5,719   981
``txseq_table``                        four 256x64 strips, write lane masks, DOUT capture registers   1,099   421
``txseq_lane`` (16)                    leg adder and row-file slice                                   3,886   1,344
``txseq_min_tree``                     16 to 1 in four registered levels, then a compare-and-hold     1,730   315
                                       over four beats
``txseq_law_buffer``                   256x32 store in two banks, per-bank state, drain               1,395   263
``txseq_surface_store``                stream loader and 256x32 store                                 407     119
``txseq_seq``, rest                    frame, column and focal-point sequencing                       4,378   335
``txseq_regs``                         registers in ``clk``                                           1,251   360
``txseq_apb_bridge``                   APB front end in ``pclk``                                      295     88
``txseq_sample_pipe``                  two registered stages of 193 bits                              388     386
``txseq`` and reset synchronizers      top level                                                      482     13
Total                                                                                                 33,088  7,223
=====================================  =============================================================  ======  =====

``COUPLANT_ENGINES`` accepts 1 to 3, and the ``CAP`` register reports it. It
was set after the first synthesis to the value whose cell count comes nearest
the planned 30,000 cells. The flat synthesis of run 001 gave the counts below,
so the parameter stays at 2. The unit total above, from the synthesis with
the modules kept, is 32 cells below the flat count at two engines.

=========  ======  ====================
Engines N  Cells   Distance from 30,000
=========  ======  ====================
1          25,535  -4,465
2          33,120  +3,120
3          40,727  +10,727
=========  ======  ====================

The ports and registers are specified in the TXSEQ Interface Specification.


2 Operation
===========

2.1 Focal mode
--------------

A focal frame covers a grid of ``FOC_NX`` columns by ``FOC_NZ`` rows. For
column c the window starts at stored point base(c) (Section 3) and holds the
64 candidates s = 0 to 63, candidate s being stored point base(c) + s. A
candidate at or past the stored point count is masked.

For focal point (c, r) and element e the block forms, for every candidate,
the sum of the couplant-leg time from element e to candidate s (couplant
slowness) and the part-leg time from candidate s to the focal point (part
slowness). The element time is the least of the 64 sums, and the lowest
candidate wins a tie. The delay of element e is the largest element time of
the law less its own element time. Every element that the law's element mask
leaves on (Section 11) is enabled, with polarity 0, and the law is fired as
one shot.

A stored surface holds at least one point, and candidate 0 always lies inside
it. A law therefore never consists of masked sums alone.

2.2 Hadamard mode
-----------------

Each focal point (c, r) serves as a virtual source. The element time is the
couplant-leg time from element e to the source, and the delay is the element
time less the least element time of the law. The surface is not used. The law
is fired as 64 shots k = 0 to 63. In shot k, element e has polarity
popcount(k AND e) mod 2 (1 inverts), which is row k of the 64 by 64
Sylvester Hadamard matrix. Every element that the law's element mask leaves
on is enabled.

2.3 Full-matrix mode
--------------------

A full-matrix frame is one law of 64 shots. Shot k enables element k alone,
with zero delay and polarity 0, unless element k is masked, in which case the
shot is sent with every element disabled. The surface and the geometry are
not used.

2.4 Laws and shots
------------------

The table below gives the content of a frame in each mode.

===========  ========  =====================  ==============
Mode         ``MODE``  Laws per frame         Shots per law
===========  ========  =====================  ==============
focal        0         ``FOC_NX * FOC_NZ``    1
full-matrix  1         1                      64
Hadamard     2         ``FOC_NX * FOC_NZ``    64
===========  ========  =====================  ==============

Laws are written in frame order, columns outer and rows inner, into the two
banks of the law buffer, which are filled and drained alternately. A bank
records the mode when it is opened. The drain forms each delay from the
bank's own maximum or minimum and mode, so a law still buffered when
``MODE`` changes is sent as it was computed. A shot starts on a trigger while
``law_ready`` is high and is never cut short.

While both banks hold laws that are not yet sent, the sequencer waits. A
frame therefore advances only as fast as the pulser triggers shots. The frame
ends when its last law has been written, and its last laws may still drain
after the next frame has started.


3 Number formats
================

The formats in the table below are bit-exact between the model, the RTL and
the testbench. Positions are in units of 1/16384 mm before rounding and
1/256 mm after it.

=====================  ==========================================================================
Quantity               Definition
=====================  ==========================================================================
Geometry registers     24-bit two's complement, 1/16384 mm (range of 512 mm either side of 0)
Element position       px = (``ELEM_X0`` + e * ``ELEM_DX``) mod 2^24, pz likewise from ``ELEM_Z0``, ``ELEM_DZ``
Focal position         fx = (``FOC_X0`` + c * ``FOC_DX``) mod 2^24, fz = (``FOC_Z0`` + r * ``FOC_DZ``) mod 2^24
Rounding               q = ((p + 32) mod 2^24) >> 6, read as 18-bit two's complement. Every element
                       and focal position must be below 512 - 1/512 mm (p < 2^23 - 32), since the
                       rounding wraps to -512 mm above it.
Surface point          x and z 16-bit two's complement at 1/64 mm, used as 4x and 4z (18 bits)
Distance               dx = Ax - Bx, dz = Az - Bz (19 bits, exact), d = floor(sqrt(dx^2 + dz^2)),
                       radicand below 2^37, d 19 bits
Slowness               unsigned 16 bits with 6 fraction bits, ns/mm
Time                   t = min(65535, (d * s + 2^13) >> 14), ns
Window base            base(c) = clamp(``WIN_BASE`` + floor(c * ``WIN_STEP`` / 256), 0, max(count - 64, 0)),
                       with c * ``WIN_STEP`` exact and the floor an arithmetic shift by 8
Candidate valid        base(c) + s < count
Leg sum                couplant + part, 17 bits, masked candidate 0x1FFFF
Compare key            {sum[16:0], s[5:0]}, so the lower candidate wins every tie
Focal delay            min(65535, law_max - element_time[e]), law_max the largest element time
Hadamard delay         element_time[e] - law_min, element_time 16 bits, law_min the least
=====================  ==========================================================================

No real leg sum reaches 0x1FFFF, because each leg saturates at 65,535.

Positions are held at 1/16384 mm and rounded to 1/256 mm once, after the
element or focal index has been applied. This is because an element pitch
such as 0.6 mm is not a whole number of 1/64 mm units (38.4). Held as 38
units, the pitch would be 0.59375 mm, and the whole-unit steps would put
element 63 0.39 mm from its true place. At a steering angle of 20 degrees
this is 0.13 mm of path in water, about 91 ns, against a delay budget of
12.5 ns (Section 9). The pitch held as 9,830 units of 1/16384 mm is within
1/32768 mm of 0.6 mm, and the single rounding leaves at most 1/512 mm in each
coordinate.


4 Schedule
==========

4.1 Frame and column order
--------------------------

A focal frame runs columns c = 0 to ``FOC_NX`` - 1 and, within each column,
rows r = 0 to ``FOC_NZ`` - 1. Each column starts with the table load by the
couplant engines and, in parallel, the part engine's fill of the row file for
row 0. Each row then takes one compare, which writes the 64 element times
into the open law bank. The fill for the next row overlaps the tail of the
compare. The load for the next column starts during the last compare of the
column, timed so that its first table write lands after the last table read.

In Hadamard mode couplant engine 0 computes the 64 element times of each
virtual source and writes them straight into the open bank. In full-matrix
mode the sequencer opens and closes one bank.

4.2 Table and row file
----------------------

The table holds the couplant-leg time of candidate s for element e in strip
(s/4) mod 4, lane s mod 4 (bits 16 * (s mod 4) to 16 * (s mod 4) + 15),
address 4e + s/16, where / is integer division. Each time is written with a
16-bit lane mask.

The compare takes four beats for each element. In beat b of element e all
four strips read address 4e + b, strip k feeds lanes 4k to 4k + 3, and lane j
receives candidate 16b + j. Lane j holds row-file entries j, 16 + j, 32 + j
and 48 + j and adds entry 16b + j to the table time.

4.3 Law period
--------------

The compare reads 16 candidates a cycle, so an element takes 4 cycles and a
law 256. The part engine may rewrite row-file entry k only after element 63
has read it in beat k/16. Its own latency is hidden by issuing early, so its
64 writes start as soon as element 63's first beat has read entries 0 to 15,
and the next compare starts when all 64 entries are written. With the
compare issuing element e, beat b in cycle C0 + 4e + b, the fill writes entry
k in cycle C0 + 255 + k, and the next compare issues in cycle C0 + 320. The
law period is built up in the table below.

===========================================================  ========
Step                                                         Cycles
===========================================================  ========
Compare up to the first beat of element 63                   252
Table read and lane stage before the row file is read        3
Row fill, one entry a cycle                                  64
Fill count seen complete and next compare started            1
Law period                                                   320
Limit                                                        360
===========================================================  ========

The bench's sustained workload run measures the period as ``law_cycles``,
the longest interval between two law completions within a column after its
first law. It measured 320 cycles (bench run ``+test=workload`` in runs 004 and 005),
40 cycles inside the limit.

4.4 Column load
---------------

A column load writes 4,096 items, one for each pair of candidate and element.
Each couplant engine issues one item a cycle, so the load takes about
4,096 / N cycles for N engines. The last write follows the last issue after
``DIST_LATENCY`` (16 cycles) in the engine and one more cycle in the table's
write register.

The items form four strip queues of 1,024. Queue k holds the candidates of
strip k (4k to 4k + 3, 16 + 4k to 16 + 4k + 3, and so on), in candidate-major,
element-minor order. Time is cut into phases of 8 cycles. In phase q,
engine i works the next 8 items of queue (q + i) mod 4 and is idle if that
queue is empty. Two engines never work the same queue in one phase, and all
engines have the same latency, so at most one write reaches a strip in any
cycle. Because 64 is a multiple of 8, a phase never spans two candidates, and
an engine needs one surface point for each phase.

The table below gives the load for each engine count. ``LOAD_CYCLES`` counts
from the first issue to the last table write on the strip pins inclusive,
which is the issue cycles plus 17. The measured column is the
``LOAD_CYCLES`` read by the workload run at each engine count
(``make engines``, commit 7249aea), and it equals the derived figure.

=========  ============  =============  =============  =============  =====
Engines N  Issue cycles  LOAD_CYCLES,   LOAD_CYCLES,   Engine-cycles  Limit
                         derived        measured
=========  ============  =============  =============  =============  =====
1          4,096         4,113          4,113          4,113          4,200
2          2,048         2,065          2,065          4,130          4,200
3          1,368         1,385          1,385          4,155          4,200
=========  ============  =============  =============  =============  =====

With three engines each queue is served in three phases out of four, so its
128 phases of work end within 171 phases, which is 1,368 cycles.

The phases replace the 64-cycle slots of the first plan, in which an engine
took a whole candidate (64 items) of a strip per slot. With three engines the
64 candidates needed 22 slots, and 22 slots of 64 cycles give 1,408 cycles,
or 4,224 engine-cycles before any latency, which exceeds the limit of 4,200
(TXSEQ Design Review, item S4). With phases of 8 cycles the load ends within
one phase of the ideal 4,096 / N cycles.

The first column of a frame carries the engine latency in its start-up.
Later columns start their load during the previous column's last compare,
which hides the latency from the frame but not from ``LOAD_CYCLES``. The
bench's workload run reads ``LOAD_CYCLES`` as ``column_cycles`` and
``CAP[3:0]`` as ``couplant_engines``, and their product must not exceed
4,200. In run 004 it read 2,065 cycles at two engines, or 4,130
engine-cycles. The engine-count runs of the workload cover one and three
engines.


5 Sample-bus feed-through
=========================

The 192-bit receive-sample bus and its valid enter on the west edge and leave
on the east edge after exactly two ``clk`` stages. The block does not use the
samples. The valid registers are reset by the core reset and the data
registers are not. Each stage's data registers are clock gated by the valid
entering that stage, so data moves only with a valid transfer. The port rules
are given in the TXSEQ Interface Specification, Section 5.

The port budgets (Section 6.3) leave about 3.7 ns from a west pin to the
first stage and about 3.3 ns from the second stage to an east pin, after
uncertainty. The first stage is therefore placed near the west pins, the
second near the east pins, and the crossing of about 1.9 mm falls on the path
between the stages, which has a full period.


6 Clocks, modes and constraints
===============================

6.1 Clocks
----------

The block has two clocks, asynchronous to each other, with the periods and
uncertainties below.

========  ==============  ===========  =====================  ====================
Clock     Function mode   Shift mode   Uncertainty, setup     Uncertainty, hold
========  ==============  ===========  =====================  ====================
``clk``   7.14 ns         40 ns        0.21 ns                0.05 ns
``pclk``  20 ns           40 ns        0.6 ns                 0.05 ns
========  ==============  ===========  =====================  ====================

Every register except the APB bridge is in the ``clk`` domain. The bridge
captures the APB inputs in ``pclk`` registers and drives ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` from ``pclk`` registers, so no port path
crosses domains. Requests cross by a four-phase request and acknowledge
handshake with two-stage synchronizers in each direction. The held address,
data, strobe, write and read-data registers have no reset and load only when
a request starts. They cross as qualified data under a maximum delay of one
core period, 7.14 ns.

6.2 Timing modes and corners
----------------------------

The timing modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis and both clocks run at 25 MHz. In
``func`` both are 0. Timing is signed off at ``slow_1p08V_125C`` (setup and
hold), ``fast_1p32V_m40C`` (hold) and ``typ_1p20V_25C``, with 5% on-chip
variation. The kit characterizes its SRAM macros at the fast corner only at
-55 degrees C, so the fast-corner analysis uses those models with the cells
at -40 degrees C.

6.3 Port budgets
----------------

The port budgets below apply in ``func`` against the clock's mean arrival.
Minimum input delays are 0 ns, inputs are driven by ``sg13g2_buf_4`` and
outputs are loaded with 20 fF.

=======================  ==========  ==========  ==========
Ports                    Clock       Input (ns)  Output (ns)
=======================  ==========  ==========  ==========
``smp_in_*``             ``clk``     3.2
``smp_out_*``            ``clk``                 3.6
``srf_*``                ``clk``     2.9         2.9
``pul_*``                ``clk``     3.9         3.9
``shot_trigger``         ``clk``     2.5
``law_ready``            ``clk``                 2.5
``apb_*``                ``pclk``    9.0         9.0
=======================  ==========  ==========  ==========

Every output comes straight from a register, and every input goes into a
register first or through very little logic.

6.4 Scan and clock gating
-------------------------

The block has full scan in nine chains. Chains 0 to 7 are on ``clk``,
balanced in length and stitched by placement, and chain 8 is on ``pclk``. No
chain ends on the first stage of a synchronizer. ``test_mode`` bypasses both
reset synchronizers. ``scan_en`` drives the test enable of every clock gate
(``sg13g2_slgcp_1`` behind ``txseq_clock_gate``) through its own buffer
tree. In the RTL, ``scan_in`` is unused and ``scan_out`` is tied to 0, as
the chains are stitched in the layout. In the layout each ``scan_out`` is the
AND of the chain's last flop and ``scan_en``, and it reads 0 in function
mode as in the RTL.

The chains of the release 1.0 routed netlist are listed below. They hold the
7,223 flops of the design. Release 1.1 adds 192 flops, and its chains are
given in Section 11.4.

=======  =========  ==============
Chains   Clock      Flops a chain
=======  =========  ==============
0 to 4   ``clk``    892
5 to 7   ``clk``    891
8        ``pclk``   90
=======  =========  ==============


7 Resets
========

7.1 Reset domains
-----------------

The core reset (``rst_n``) and the APB reset (``presetn``) assert
asynchronously and deassert through two-stage synchronizers, on ``clk`` and
on ``pclk``. The core domain is every register on ``clk``. The APB domain is
the bridge alone.

A core reset alone returns the core to idle. The frame stops, the law buffer
empties and its laws are lost, the surface store is emptied, the sample pipe
loses the transfers inside it, and the registers and sticky flags return to
0. The bridge keeps running. A two-stage synchronizer carries the core's
reset into ``pclk`` as a core-in-reset flag, and while that flag is set the
bridge refuses every access with ``apb_pslverr`` and no effect, without
waiting for the core (TXSEQ Interface Specification, Section 8.1).

An APB reset alone returns the bridge to idle and leaves the core domain
running. An access that has already reached the core completes there without
a response. The outcome at each port is given in the TXSEQ Interface
Specification, Section 8.

7.2 Minimum reset length
------------------------

Each of ``rst_n`` and ``presetn`` must stay low for at least 4 ``pclk``
periods (80 ns), with both clocks running. The core reset is the longer case.
A request pending in the bridge must be withdrawn before the core's request
synchronizer leaves reset, or the core would perform an access that the
bridge has already reported as refused. The chain that must complete within
the core reset is listed below.

=============================================================  ==============  ========
Step                                                           Edges           Time
=============================================================  ==============  ========
Core-in-reset flag through two stages, first edge uncertain    3 ``pclk``      60 ns
Bridge completes the access and drops its request              1 ``pclk``      20 ns
Core reset minimum                                                             80 ns
=============================================================  ==============  ========

The core leaves reset at least two ``clk`` edges after ``rst_n`` rises, by
which time the request has been withdrawn.

An APB reset drops the request at once. The core sees the drop through its
two-stage synchronizer and clears its acknowledge within 4 ``clk`` edges
(28.6 ns), and the same 80 ns minimum covers this with margin. The bench
applies both resets at the minimum length, alone and together.


8 Floorplan
===========

8.1 Core size
-------------

The outline is a rectangle 1.4 wide (east to west) to 1 high. Utilization
counts standard cells and macros over the core and is 46% at the start. The
core was sized on the first scan-inserted netlist of the full RTL (run 002),
counting every flop as its scan twin and leaving out the synthesis buffers
and ties, as derived below. The outline is frozen with the RTL, and later
netlists are held to it.

================================================================  ==========================
Item                                                              Value
================================================================  ==========================
Standard cells with scan, first scan netlist (run 002)            692,081 um2
Macros, 4 x (784.48 x 118.78) + 2 x (416.64 x 118.78) um          471,699 um2
Utilization                                                       46%
Core area, (692,081 + 471,699) / 0.46                             2,529,957 um2
Core, width 1.4 times height, on the site and row grid            1,882.08 x 1,345.68 um
Sites and rows                                                    3,921 x 356
Aspect ratio                                                      1.399
Die, core plus margins of 14.88 um (x) and 15.12 um (y)           1,911.84 x 1,375.92 um
Die area                                                          2.631 mm2
================================================================  ==========================

The frozen netlist (commit 03cc6c6) fills 46.1% of this core at the
floorplan of run 004, with 694,632 um2 of cells with scan.

Two strips side by side with the 233 um centre gap take
2 x 784.48 + 233 = 1,802 um of the 1,882 um core width. This leaves 40 um on
each side, which is above the 20 um keep-out and carries, with the centre
gap, the north-to-south signals that cannot cross the strips.

8.2 Macros and channel
----------------------

The four table strips face each other across one horizontal channel north of
the core's centre, as sketched below (T0 to T3 are the strip places).

::

   north:  APB, shot control, clk, resets, scan
   +----------------------------------------------------------------------+
   | APB bridge, registers, sequencer                                     |
   | west pins ========= sample-bus corridor (Metal3, Metal5) ========= east pins
   |                                                                      |
   | [T0 strip 0, R0, pins down]   centre gap   [T1 strip 2, R0, pins down] |
   | ------- channel: DOUT capture, lanes, row file, compare tree ------- |
   | [T2 strip 1, MX, pins up]     centre gap   [T3 strip 3, MX, pins up]   |
   |                                                                      |
   | part and couplant engines                       [surface store] <-- srf_*
   |                        [law buffer, drain]                           |
   +----------------------------------------------------------------------+
   south:  pul_*

Strip 0 (lanes 0 to 3) and strip 1 (lanes 4 to 7) face each other in the
west half, strip 2 (lanes 8 to 11) and strip 3 (lanes 12 to 15) in the east
half. The SRAM pins lie along one long edge, and the orientations turn them
towards the channel. Lane j of a strip sits under its DOUT bits 16j to
16j + 15, and the mirrored strip keeps the same x. The 256 table bits, the
1,024-bit row file and the sixteen lanes thus meet in the channel, and the
last levels of the compare tree are short.

The channel is sized for the table's capture registers, the lanes with the
row file and the compare tree. These take 144,800 um2 in run 001, or about
175,000 um2 once their 2,080 flops are scan flops. At a density of 0.65 over
the 1,802 um that the strips span, this needs 149.4 um of rows, and with a
20 um keep-out on each side the channel is at least 51 rows (192.78 um). With
the strips on the row grid it is 194.96 um high.

The strips block Metal1 to Metal4, and Metal5 runs horizontally, so no signal
crosses a strip from north to south. The centre gap, 233 um wide against a
minimum of 100 um, and the side margins carry those signals. The table sits
north of centre, so the engines, the surface store and the law buffer share
the larger south band. The surface store is placed near the east edge beside the ``srf_*``
pins, and the law buffer near the centre of the south edge beside the
``pul_*`` pins. Macros are at least 40 um apart and at least 20 um from other
objects, on the placement grid. The floorplan script finds them by instance
name.

8.3 Pins and sample-bus corridor
--------------------------------

The pins are grouped by interface on the edges listed below.

=========  ==============================================================================
Edge       Ports
=========  ==============================================================================
north      ``apb_*``, ``shot_trigger``, ``law_ready``, clocks, resets, ``test_mode``,
           ``scan_en``, ``scan_in``, ``scan_out``
west       ``smp_in_data``, ``smp_in_valid``
east       ``smp_out_data``, ``smp_out_valid`` (north band), ``srf_*`` (near the surface store)
south      ``pul_*``
=========  ==============================================================================

The sample-bus pins lie at the same heights on the west and east edges, in
the north band above the strips, alternating between Metal3 and Metal5 at
2.1 um pitch. The 193 pins on each side thus span 403 um of edge, and the bus
runs straight across the north band without crossing the table.

8.4 Power grid and clock tree
-----------------------------

The supply grid uses Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are also the block's supply pins. Over each strip the
Metal5 straps cross the macro's vertical Metal4 pins ``VDD!``,
``VDDARRAY!`` (only above 45.5 um of the macro's height) and ``VSS!``, and
the bus corridor leaves room for these straps. Signals stay on Metal1 to
Metal5, and no TopMetal2 is drawn. The static drop limit is 3% per rail,
with the supply taken from the points where the chip's TopMetal2 straps are
assumed to cross the TopMetal1 pins.

The ``clk`` tree is rooted at the north pin. The kit's slow-corner timing
model gives a clock-to-DOUT delay of 5.15 to 5.4 ns for the 256x64 macro, so
each DOUT is captured in a register next to its pin with no logic between,
and the strips' clock pins may be balanced early against the capture
registers.

8.5 Routed layout
-----------------

The routed layout of the frozen RTL, with scan stitched, clock trees, routing
and fill, passed the whole sign-off in run 005 (commit d83f4a6). From run 007
(commit 1914b50) the flow times the routed layout with sign-off's parasitic
corners and repairs hold on them, and the layout passed the whole sign-off
again. The figures of both runs are given below. Slack is the worst over both
timing modes.

====================================================  ==================  ==================
Figure                                                Run 005             Run 007
====================================================  ==================  ==================
Setup slack, ``slow_1p08V_125C``                      +0.911 ns           +0.851 ns
Hold slack, ``fast_1p32V_m40C``                       +0.058 ns           +0.101 ns
``clk`` latency, slow corner                          1.66 ns             1.66 ns
Clock skew                                            0.182 ns            0.167 ns
Port skew                                             0.075 ns            0.073 ns
Clock-pin slew, typical corner                        55 ps               56 ps
Placed cells, without fill                            40,825              41,043
Cell area                                             780,457 um2         782,885 um2
Utilization after layout                              49.4%               49.5%
Wire length                                           2.40 m              2.41 m
Router violations                                     0                   0
DRC markers                                           0                   0
LVS                                                   clean               clean
Power of the workload                                 46.8 mW             46.9 mW
Static IR drop                                        0.073% (0.87 mV)    0.071% (0.85 mV)
====================================================  ==================  ==================

The drop is computed with the supply fed where the chip's TopMetal2 straps,
assumed every 120 um, cross the block's TopMetal1 pins.


9 Error budget
==============

9.1 Model
---------

The delay error is the difference between a delay sent by the block and the
delay of the exact real-number focal law for the same register values. It
must stay within 1/16 of a 5 MHz period, 12.5 ns. The budget takes the
register values as the true geometry, so their resolution is not counted. An
unrepresentable pitch leaves at most 64/32768 = 1/512 mm at element 63.

The budget uses the knee and slope model (A. B. Kinsman, Ph.D. thesis,
McMaster University, Chapter 5, Section 5.1.1). Below its knee point an error
is bounded in absolute terms by the knee, and above it in relative terms by
the slope. Each leg time t is bounded here by knee + slope * t, which is never
below the model's max(knee, slope * t).

The bounds below are interval widths. If every element time carries an error
within an interval of width W, then law_max carries one within the same
interval, and each delay, a difference of two such times, is in error by at
most W. The leg sum is exact, and the least of 64 sums keeps the interval of
the sums. The widths of the sources therefore add along both legs and carry
through the minimum and the delay subtraction unchanged. Saturated times and
delays lie outside the budget.

9.2 Sources
-----------

The sources and their bounds are listed below. The widths use the workload
slownesses, water at 674.3 ns/mm (43,156/64) and steel at 168.9 ns/mm
(10,811/64).

=============================  ===========================================  ============  ===========
Source                         Bound                                        Couplant leg  Part leg
=============================  ===========================================  ============  ===========
Position rounding to 1/256 mm  end point within 1/512 mm in x and z,        3.73 ns       0.93 ns
                               so the leg within sqrt(2)/512 mm either way
Floored root                   -1/256 mm to 0                               2.63 ns       0.66 ns
Time rounding to 1 ns          -0.5 ns to 0.5 ns                            1.00 ns       1.00 ns
Slowness quantisation          1/128 ns/mm either way, relative slope       2.32e-5 * t   9.25e-5 * t
                               1.16e-5 (water) and 4.63e-5 (steel)
=============================  ===========================================  ============  ===========

On the couplant leg only the element end is rounded, because a surface point
is exact at 1/256 mm. On the part leg only the focal end is rounded.

The knee of the couplant leg is 7.36 ns and its slope 2.32e-5, so its knee
point lies at 317,000 ns, beyond the 16-bit time range. The knee of the part
leg is 2.59 ns and its slope 9.25e-5, so its knee point lies at 28,000 ns,
about 166 mm of steel. Within practical paths every leg stays in the absolute
region. The slowness term is also shared by every element of a law, so it
enters a delay only as 1/128 ns/mm times the spread of the leg lengths in the
law. On the workload the paths chosen spread over 1.4 mm on the couplant leg
and 12.3 mm on the part leg (as printed by ``model/error_budget.py``), which
gives (1.4 + 12.3) / 128 = 0.11 ns.

The finite set of 64 candidates adds a one-sided error. The exact minimum
over the surface lies between two candidates h apart, and the total time is
stationary there. For a flat or gently curved surface it exceeds its minimum
by at most (h^2 / 8) * (s_w / L_w + s_p / L_p) at the nearest candidate,
where s_w and s_p are the slownesses and L_w and L_p the shortest leg
lengths. For the workload (h = 0.6 mm, L_w = 20 mm, L_p = 10 mm) this is
2.30 ns. ``model/error_budget.py`` finds the same 2.30 ns from the largest
second derivative of the total time along the workload surface
(52.1 ns/mm2) and the widest candidate spacing (0.594 mm). The true entry
point must lie inside the window, which the window registers must ensure.

9.3 Sum
-------

The worst-case sums for the workload are given below. The first column is for
its linear array, whose z coordinates lie on the 1/256 mm grid so that only x
is rounded at the element. The second is for an array whose element
coordinates are both rounded.

=============================  =================  =================
Term                           Linear array (ns)  Both rounded (ns)
=============================  =================  =================
Couplant leg, absolute (knee)  6.26               7.36
Part leg, absolute (knee)      2.59               2.59
Slowness, shared by the law    0.11               0.11
Candidate set                  2.30               2.30
Delay error, worst case        11.26              12.36
Limit                          12.50              12.50
=============================  =================  =================

Both meet the limit, the second with only 0.14 ns to spare. The count adds
every bound at its extreme, which cannot happen on all elements of one law at
once, and the measured figures below stay far inside it.

In Hadamard mode each delay rests on one couplant leg whose two ends are both
rounded. The same count gives 7.45 + 2.63 + 1.00 = 11.08 ns plus the
slowness term.

9.4 Measured figures
--------------------

``model/error_budget.py`` compares the delays of the bit-exact model with a
float64 computation of the same focal laws over the 16 focal points of the
workload. It turns each source on alone to measure its contribution. It
compares the model with the exact minimum over the same 64 stored points, over
the polyline through them and over the smooth surface the points were taken
from. Its output is given below.

===========================================  ========  ==========  =============
Contribution                                 Kind      Bound (ns)  Workload (ns)
===========================================  ========  ==========  =============
Geometry registers (1/16384 mm)              relative  0.58        0.30
Position rounding (1/256 mm)                 absolute  1.65        0.55
Floored root                                 absolute  3.29        2.72
Slowness (1/64 ns/mm)                        relative  0.11        0.04
Time rounding (0.5 ns a leg)                 absolute  2.00        1.77
Candidate sampling (0.594 mm)                absolute  2.30        2.18
Sum of the bounds                                      9.93
Model against exact, same 64 points                                3.69
Model against exact, polyline surface                              4.05
Surface input at 1/64 mm, outside the block  absolute  10.54       8.05
Model against exact, smooth surface                                9.55
===========================================  ========  ==========  =============

The delay error of the block is at most 3.69 ns against the same points and
4.05 ns against the polyline, both within 12.5 ns. The script's bounds add up
to 9.93 ns, less than Section 9.3, because it takes the couplant rays as
steep as they are on the workload (a sine of at most 0.273 from the normal)
and so scales the element rounding down. It also counts the register
resolution (0.58 ns), which Section 9.1 leaves out.

The largest single term lies outside the block. The surface arrives at
1/64 mm, a format fixed by the imaging block, and this alone contributes
8.05 ns on the workload against a bound of 10.54 ns. Against the smooth
surface the delay error is 9.55 ns, still within the limit. Only the workload
geometry has been measured.


10 Status
=========

10.1 RTL freeze
---------------

With the RTL frozen at commit 03cc6c6, the outline is also frozen. The
last RTL change fed the surface SRAM output straight into its register, after
the first placement (run 002) showed an enable gate on the worst path. The
frozen outline is a die of 1,911.84 x 1,375.92 um (2.631 mm2) around a core
of 1,882.08 x 1,345.68 um, and the frozen netlist starts at 46% utilization
at the floorplan (Section 8.1). After the freeze an RTL change needs a
reason from a report, a review or a failing test, and its commit message
names that reason.

10.2 Sources of the figures
---------------------------

The figures of this specification come from the sources below.

=====================================================  ==========================================================
Figures                                                Source
=====================================================  ==========================================================
Cell and flop counts, engine count (Section 1)         synthesis, run 001, commit 229b984
Law period (Section 4.3)                               bench run ``+test=workload`` in run 004, commit c36990b
Column load at 1, 2 and 3 engines (Section 4.4)        ``make engines``, commit 7249aea
Scan chains (Section 6.4)                              the routed netlist, read by the scan-shift check
Core and die (Section 8.1)                             first scan netlist, run 002, and floorplan of run 004
Layout figures (Section 8.5)                           whole sign-off, runs 005 and 007
Error bounds (Sections 9.1 to 9.3)                     derived by hand from the stated formats and schedules
Measured delay errors (Section 9.4)                    ``python3 model/error_budget.py``
Macro sizes, clock-to-DOUT delay                       the kit's LEF and slow-corner timing model
=====================================================  ==========================================================

Run 004 passed 24 checks and failed six. The gate-level bench runs and the
power and IR runs failed because each ``scan_out`` followed its chain's last
flop in function mode. The mutation check killed 25 of 30 mutants, one short
of its bar. The structure check lacked the reasons for the constant and unread
ports, and the run record did not yet exist. The fixes were made in the layout
flow, the bench and its cases and the sign-off lists, none of them in the RTL.
Run 005 then gave SIGNOFF PASS. The APB access time (TXSEQ Interface
Specification, Section 4) is measured and bounded in bench runs ``+test=apb``
and ``+test=reset_traffic``.

10.3 Testbench clocks
---------------------

The testbench treats ``clk`` and ``pclk`` as asynchronous and takes the
``clk`` period from its ``+period_ns`` argument. It is run at every ``clk``
period from 6.0 to 7.2 ns, and ``make -f tools/sim.mk periods`` runs every
bench run at a list of periods and seeds. The clock and reset model is
summarized below.

===================  =====================================================================
Item                 Model
===================  =====================================================================
``clk``              fixed period, first edge at 1 ps
``pclk``             period swept as a triangle from 20.0 to 20.4 ns and back, 4 ps a cycle
``pclk`` start       first edge and start point of the sweep set by the seed
Edge separation      3 ps or more between any two edges of ``clk``, ``pclk``, ``rst_n``
                     and ``presetn``
Reset length         81.6 ns or more, four of the longest ``pclk`` periods
===================  =====================================================================

``pclk`` is never faster than its constraint (Section 6.1), so the bench's
access-time bounds keep the constrained period. The sweep stands for an APB
clock from a spread-spectrum or drifting source. With a fixed ``pclk`` period
an access that follows a completion starts a fixed number of ``pclk`` periods
after the previous request, and below a ``clk`` period of about 6.46 ns some
``clk`` phases could then never be reached back-to-back. Where the periods are
commensurate the sweep also moves the phase that the ratio would hold, as at
6.25 ns, where 16 ``clk`` periods equal 5 ``pclk`` periods.

The APB run (``+test=apb``) sorts the accesses of each situation by the
``clk`` phase of the edge that ends their setup phase, in seven bins, and must
see every bin for each gap class and direction within 200 pairs of accesses.
The idle cycles before each isolated access are chosen from the ``pclk``
schedule so that it or the access behind it lands in a bin not yet seen. The
bench moves a reset edge or a ``pclk`` edge that would come closer to another
edge than the separation, and it fails a run in which two edges come closer.

The runs of releases 1.0 and 1.1 passed at seeds 1 to 5 at every 0.05 ns
step from 6.0 to 7.2 ns, and at 6.248, 6.0606, 6.1538, 6.3158, 6.6667, 6.875,
6.9565, 7.1429 and 7.14 ns.

11 Release 1.1: element mask
============================

11.1 Function
-------------

Release 1.1 lets the SoC stop firing a dead or shorted element. Two cfg
registers, ``ELEM_MASK_LO`` and ``ELEM_MASK_HI``, hold a bit for each
element, and a masked element is sent with enable = 0 in every mode (TXSEQ
Interface Specification, Sections 3.1 and 6.3). Delays are formed as in
release 1.0, with the law's maximum and minimum taken over all 64 elements.
``CAP.version`` reads 0x02. A law whose frame started with both registers at
0 is sent bit-exactly as in release 1.0.

The mask rule is per law, not per shot. A copy taken at each shot would tear
a Hadamard law across its 64 shots, and a trigger between the two 32-bit
writes would fire a half-old, half-new mask. Each law bank therefore keeps
its own copy of the mask beside its mode. The copy is loaded when the bank is
opened for a law. A bank is opened only while a frame runs, and mask writes
are refused while a frame runs, so every law of a frame carries the mask that
stood at the frame's start. The law store keeps no mask bit with each word,
because a full-matrix law writes no words into it.

11.2 Logic
----------

The change adds the logic listed below and removes none. Every new register
is reset to 0 by the core reset and loads through its own clock gates. The
ECO logic synthesizes to 450 cells, of which 192 are flops, 24 are clock
gates and 234 are combinational.

=====================  ========================================================================  =====  ===========
Unit                   Added logic                                                               Flops  Clock gates
=====================  ========================================================================  =====  ===========
``txseq_regs``         ``ELEM_MASK_LO`` and ``ELEM_MASK_HI``, one clock gate a byte lane,         64     8
                       opened by an accepted write with that byte's strobe. Decode of the two
                       addresses, read data, refusal while a frame runs, ``CAP.version``.
``txseq_law_buffer``   a 64-bit mask copy for each bank, one clock gate a byte, opened when the   128    16
                       bank is opened. The drain selects the bit of the bank being sent and of
                       the element being formed, and clears the word's enable with it.
=====================  ========================================================================  =====  ===========

For the addresses 0x040 and 0x044 the release 1.0 read multiplexer already
returns 0 and the refusal logic already answers 1. The new read data is
therefore ORed onto the old read data ahead of its register, and the new
refusal selects between the old one and a mask write while a frame runs. The
two changed ``CAP.version`` bits are flipped ahead of the same register. All
of the change sits in front of existing registers or beside them, so that it
can be made as an ECO without removing a release 1.0 cell.

11.3 ECO on the released layout
-------------------------------

Release 1.1 is made as a functional ECO on the routed release 1.0 database,
whose RTL and scripts stay unchanged. The patched RTL, bench and model stand
as patches in ``eco/`` that the make flow applies to a copy. The added logic
is synthesized on its own from a netlist-level description of the change
against release 1.0's nets, and equivalence is then proved between the ECO's
netlist and the patched RTL.

On the database every release 1.0 instance is fixed and marked not to be
touched before any repair, so repair can only add buffers and size new
cells. The steps are place, clock, scan, route, extract, repair, reroute,
extract and time, then GDS. New cells go into free rows near their
connections, filler cells making way for them. The new clock gates hang on
the ``clk`` tree through new leaf buffers, and the new flops are stitched
into the ``clk`` chains.

11.4 Scan after the ECO
-----------------------

The tester's shift time follows the longest chain, so the new flops are
spread evenly over the eight ``clk`` chains and the spread of one flop of
release 1.0 is kept. The 192 new flops are sorted from west to east and cut
into eight groups of 24, and group j goes into chain j, whose release flops
lie in the j-th slice of the die from the west. Each group enters its chain
between the two neighbouring flops for which the detour to the group's
centre is least, and inside the group the next flop is the nearest one. Shift
time grows by 24 cycles in 892, or 2.7%. Taking each group into the nearest
chain instead would put all of them into chains 2 to 5 and lengthen one chain
to about 1,020 flops, 14% more shift time.

The new flops sit in two places, beside the register file and beside the law
buffer's drain, both in the middle third of the die. The outer chains
therefore reach them through long scan links, new nets that are routed,
buffered and repaired like the others and are timed in shift mode. The
detour of each chain, in the ECO run of Section 11.5, ranges from 0 um
(chain 3) to 1,057 um (chain 0). The chains after the ECO are listed below.

=======  =========  ==============
Chains   Clock      Flops a chain
=======  =========  ==============
0 to 4   ``clk``    916
5 to 7   ``clk``    915
8        ``pclk``   90
=======  =========  ==============

11.5 ECO result
---------------

The ECO was signed off on its own configuration in run 010, which gave
SIGNOFF PASS with placement, pins, pin order and outline of release 1.0
kept. The main figures are listed below against the release 1.0 layout
(run 008).

=======================================  ================  ================
Figure                                   Release 1.0       Release 1.1
=======================================  ================  ================
Cells added, moved, removed, resized     \-                544, 0, 0, 0
Release inputs moved to new drivers      \-                45
Nets routed again                        \-                1,022
Placed cells, without fill               41,043            41,589
Flops                                    7,223             7,415
Clock gates                              111               135
Setup slack, slow corner                 +0.851 ns         +0.579 ns
Hold slack, fast corner                  +0.101 ns         +0.101 ns
Register clock skew (sign-off)           0.167 ns          0.343 ns
Port skew                                0.073 ns          0.081 ns
Power of the workload                    46.9 mW           47.1 mW
Static drop, 120 um straps               0.071%            0.072%
=======================================  ================  ================

The 544 added cells are the 451 cells of the ECO logic, 27 clock buffers
(one leaf buffer for each eight new gates and one below each gate), seven
buffers that tap release nets which had no room for the new loads, and 59
repair buffers on the new reset, scan-enable and scan-link nets. Antenna
repair also placed two diodes on new nets, which the frozen check counts
with fill. The goal on added cells is 1.4 times the synthesis delta of 447
cells, or 626 (Section 11.2). No release net was split by repair and no hold
buffer went into a release path. The 45 release inputs that take a new
driver are those that the change moves on purpose: the 32 read-data and one
refusal register inputs, the four loads of the law word's enable and the
scan inputs of eight chain flops (``flow/eco_rewired.py``). The worst setup
path runs from the returned element index over the mask select into the law
word's enable register.


12 Release 1.2: 160 MHz speed grade
===================================

12.1 Grade
----------

Release 1.2 is the release 1.1 function, element mask included, implemented
again from synthesis with ``clk`` at 6.25 ns (160 MHz). It keeps the release
1.0 outline, pins and pin order, so that the chip can take either grade in
the same place. At the same 320 cycles a law is sent every 2.00 us instead
of every 2.29 us. The grade is not an ECO. It has its own synthesis,
placement, clock tree and routing, run by the release 1.0 scripts on the
patched release 1.1 RTL, and its own sign-off configuration
(``signoff/txseq_160.toml``, level ``txseq_160``). No RTL change is planned
for it.

12.2 Clocks and constraints
---------------------------

The grade changes only the function-mode period of ``clk``. The table below
lists what follows from it. Every other figure of Section 6 stays, including
the uncertainties, the 5% on-chip variation, the corners and the shift mode
at 40 ns on both clocks.

=====================================  ==============  ===============
Figure                                 Release 1.1     Release 1.2
=====================================  ==============  ===============
``clk`` period in ``func``             7.14 ns         6.25 ns
Crossing and reset bounds, both modes  7.14 ns         6.25 ns
Scan port budget in ``func``           1.785 ns        1.5625 ns
Law period at 320 cycles               2.29 us         2.00 us
=====================================  ==============  ===============

The crossing and reset bounds are one function-mode ``clk`` period, and the
scan ports get a quarter of the chain's clock period at each end. Both are
computed from the period in ``constraints/txseq.sdc``, and the grade's mode
files (``constraints/func_160.sdc`` and ``constraints/shift_160.sdc``) set
only the period.

12.3 Port budgets
-----------------

The port budgets of Section 6.3 are set by the neighbouring blocks and the
chip's wires, not by the period, so they keep their values in nanoseconds.
The time left inside the block therefore shrinks by the full 0.89 ns. For an
input, the path from the pin to the capture register has

    T - budget - 0.21 ns - setup - (mean arrival - capture arrival)

where T is 6.25 ns, 0.21 ns is the setup uncertainty, setup is the capture
register's setup time (0.30 to 0.35 ns for the scan flops at the slow
corner), and the last term is how much earlier the capture register is
clocked than the mean arrival that the budget counts from, with 5% on-chip
variation on both clock paths. An output has the same room less the launch
register's clock-to-output time, moved by how late the launch register is
clocked. The table below gives T - budget - 0.21 ns for each port group,
before the register terms, with the slack measured at global route.

====================  ===========  =========================  ================================
Ports                 Budget (ns)  T - budget - 0.21 (ns)     Slack at global route, run 012
====================  ===========  =========================  ================================
``pul_ready``         3.9          2.14                       \+0.084 (law queue)
``srf_*`` in          2.9          3.14                       \+0.266
``smp_in_*``          3.2          2.84                       \+1.270
``shot_trigger``      2.5          3.54                       \+1.311
``pul_*`` out         3.9          2.14                       \+0.937
``smp_out_*``         3.6          2.44                       \+0.785
``scan_*``            1.5625       4.48                       met
====================  ===========  =========================  ================================

``pul_ready`` is the tightest port. Its cone into the law buffer's queue and
held flags must fit in about 1.5 ns, against the 1.62 ns that release 1.0's
cells took. Synthesis at 6.25 ns restructures it: in run 012 the path to the
held flag takes 1.22 ns inside the block and the worst one, to the queue,
1.41 ns.

12.4 Bench clocks
-----------------

The bench of releases 1.0 and 1.1 runs at the grade's period without change.
What it assumes of the two clocks, and the periods it passes at, are given
in Section 10.3. ``pclk`` is never faster than 20 ns there, so the grade's
APB access-time bounds are those of the interface specification with the
``clk`` period set to 6.25 ns.

12.5 Implementation and status
------------------------------

The grade is built under ``build/g160`` by the floorplan, placement, scan,
clock tree, routing and repair scripts of release 1.0 (``make g160-gds``).
Two settings differ. Synthesis runs at high effort, because at medium effort
the couplant engines' adders came out as ripple chains that left the grade
8 ps of setup at global route. Placement adds the spare cells of Section
12.6. The table below compares the signed-off grade (run 013) with release
1.1.

=========================================  ==============  ================
Figure                                     Release 1.1     Grade, run 013
=========================================  ==============  ================
Synthesized cells                          33,509          32,962
Registers, clock gates                     7,415, 135      7,415, 135
Chains on ``clk``, flops a chain           916, 915        916, 915
Setup slack, slow corner                   \+0.579 ns      \+0.336 ns
Hold slack, fast corner                    \+0.101 ns      \+0.095 ns
Power at the workload, typical             47.1 mW         53.7 mW
Law period                                 2.285 us        2.000 us
=========================================  ==============  ================

The grade passed the whole sign-off of ``signoff/txseq_160.toml`` with the
unchanged bench at 6.25 ns (run 013), and its LEF keeps release 1.0's pins,
pin order and size.

12.6 Spare cells
----------------

The grade carries 31 groups of 13 cells (two NAND2, two NOR2, two inverters,
a MUX2, a buffer, two scan flops and three tie-low cells), 403 cells or
about 1% of the standard cells, for later changes in metal alone. Every
input is tied low, the flops are held in reset with their clock pins tied,
and every output is open, so the groups change neither the function nor any
pin. Nineteen groups stand on a 336 um grid over the core rows, and four
beside each of the register file, the sequencer and the law buffer. Their
names start with ``spare``. The spare flops are on no scan chain.

13 Release 1.3: shot index
==========================

13.1 Function
-------------

Release 1.3 puts the index k of the shot into bits [30:25] of every law
word, so that the pulser front end can tell that no shot of a Hadamard or
full-matrix law was lost or sent twice. k is 0 in every word of a focal law
and 0 to 63 in a Hadamard or full-matrix law, masked elements included. It
is the k that sets the word's polarity and enable. Bit 31 stays 0, and
``CAP.version`` reads 0x03 (``CAP`` = 0x0310_4002). Every other field, word,
cycle and register is that of release 1.2, including the law rate at
6.25 ns.

13.2 Shot index copy
--------------------

The law buffer's shot counter moves on when the last word of a shot is read
from the law store, while up to four words of that shot still wait in the
output queue and the port register, and it returns to 0 at the end of each
law. Wired to the port, it would give the last words of a shot the next
shot's index whenever the pulser stalls. A trigger is taken only with the
drain idle, after the last word of the previous shot was accepted, so the
queue never holds words of two shots. A six-bit copy of the counter
(``u_law.port_shot``) therefore loads while the drain is idle and holds
while it is busy, and drives bits [30:25]. It runs on the free ``clk``,
since the drain's gated clock has no edge while the drain is idle, and it is
reset by the core reset. Counting at the port instead would need the law's
mode after the drain has moved to the next bank, and would add logic to the
``pul_ready`` input path, the grade's thinnest.

The change is a patch of the release 1.1 RTL (``eco/txseq_shot_rtl.patch``,
applied after the release 1.1 patches by ``make shot-src``), with bench and
model patches of its own, so that the locked bench of releases 1.0 to 1.2
stays as it is.

13.3 Metal-only change
----------------------

Release 1.3 is made in metal and vias alone on the grade's final database
(release 1.2, final DEF MD5 6b06185e805c4613d2d401b15e1a1e79). No cell is
added, removed, moved or resized, fill included, and the ports, pins, pin
order, outline and supply grid stay. The patch is mapped by hand onto named
spare cells (``eco/txseq_shot_eco.tcl``), and one scripted stage connects
them, routes the touched nets incrementally and checks the route, with no
repair, legalization or filler step. Extraction, timing and the GDS follow
as for the grade. The copy's six flops and their select logic use spare
groups 09, 20 and 11 beside the law buffer, their outputs leave through
spare buffers, the flops hang on a spare buffer as a new leaf of the free
``clk`` tree, and one is stitched into each of ``clk`` chains 2 to 7,
which takes the three chains of 915 flops to 916 and three of 916 to 917.
The ``CAP`` bit takes two NOR gates and an inverter of a group beside the
register file.

13.4 Status
-----------

The change uses 37 of the grade's 403 spare cells, moves 13 pins of
existing cells to new nets, reroutes 81 nets and changes Metal1 to Metal5
and Via1 to Via4 alone. The layout passed the whole sign-off of
``signoff/txseq_160_shot.toml`` (run 015), and the table below compares it
with the grade.

=========================================  ==============  ================
Figure                                     Grade, run 013  Release 1.3
=========================================  ==============  ================
Cells added, removed, moved, resized       \-              0, 0, 0, 0
Setup slack, slow corner                   \+0.336 ns      \+0.341 ns
Hold slack, fast corner                    \+0.095 ns      \+0.095 ns
Clock-pin slew, typical corner             56 ps           104 ps
Chains on ``clk``, flops a chain           916, 915        917, 916
Power at the workload, typical             53.7 mW         53.7 mW
Law period                                 2.000 us        2.000 us
=========================================  ==============  ================

The project's clock-slew check holds every clock pin that a clock reaches,
on flops, clock gates and SRAMs, to a bar at each corner: 150 ps at the
typical corner, which is sign-off's clock-pin bar, and 230 ps and 100 ps at
the slow and fast corners, which scale it by how much slower or faster the
kit's clock-tree buffers switch there. The bars are the check's own
settings (``checks/checks.mk``), so the constraints and the signed-off
layouts of releases 1.0 to 1.2 are unchanged, and the check fails when a
bar is missing. The new clock leaf of release 1.3 sets the worst pin at the
slow corner (162 ps).

14 Release 1.4: low-power 140 MHz part
======================================

14.1 Function
-------------

Release 1.4 is release 1.3's function (element mask, shot index, ``CAP`` =
0x0310_4002) laid out again at 7.14 ns in release 1.0's outline with its
pins and pin order, with at most 40.0 mW at the workload, 15% under release
1.1's 47.1 mW. Every port and every SRAM pin behaves cycle for cycle as in
release 1.3, so the law words and their timing, ``pul_valid``,
``law_ready``, the sample bus, the registers, the law period of 320 cycles
and the column loads are unchanged. Constraints, corners, port budgets, the
hold margin, scan and the drop limit are release 1.0's, and the part carries
spare cells as the grade does (Section 12.6).

The saving comes from stopping clocks. Release 1.3's RTL laid out by the
release 1.4 scripts takes 48.4 mW at the workload, of which 15.8 mW are
flip-flop clock pins and 10.9 mW the clock tree, against 5.7 mW for the data
in all flip-flops (run 017). The RTL changes are a patch of release 1.3's
RTL (``eco/txseq_lp_rtl.patch``, applied after the release 1.1 and 1.3
patches by ``make lp-src``), and the layout adds three levers of its own
(Section 14.4).

14.2 Gates and enables
----------------------

Every new clock gate is a ``txseq_clock_gate`` with ``scan_en`` as its test
enable, so it opens in scan shift as the release 1.0 gates do. A gate stops
only registers whose next value equals their present value. The table
below lists the new gates by family with the registers that they stop and
the lever of run 017 that each serves.

=====  =============================  ===================================  =========================================
Lever  Gate                           Registers stopped                    Enable
=====  =============================  ===================================  =========================================
P1     ``u_row_file_gate``            the 64 row-file entry gates          ``fill_valid``, the OR of the entries'
                                                                           write enables
P2     ``u_regs.u_access_gate``       the register file's 22 gates         an APB capture or a register access
P3     ``u_leg_gate``                 the 16 lane sum gates and the        ``leg_valid``, the enable of every gate
                                      sum's beat and element (8 bits)      below it
P3     ``u_beat_gate``                each lane's beat and window bit      the next-beat valid, their release 1.3
                                      (48 bits)                            load condition
P4     ``u_slow_gate`` (3 engines)    the slowness delay line, 13 x 16     the input differs from stage 0, or a
                                      bits an engine                       new value is still on its way through
P5     ``u_mag_z_gate``,              the z side of each engine (105       the stage's input moved, followed stage
       ``u_part_z_gate``,             bits an engine)                      by stage
       ``u_square_z_gate``
P5     engine valid line              16 bits an engine                    the engine's own gate, since the line is
                                                                           all zeros while that gate is shut
P5     ``u_block_gate``,              each couplant engine's steps and     the first two cycles of a phase, or a
       ``u_element_z_gate``           bases (90 bits) and element z        load start; element z also on a
                                      (24 bits)                            boundary or a non-zero z pitch
P5     ``u_seq.u_window_gate``        window start and limit, column       idle, set-up, and the three cycles after
                                      base and count (41 bits)             a column step
P5     ``u_surface.u_point_gate``     the point read from the surface      a read came out of the SRAM
                                      store (32 bits)
P6     31 gates in the sequencer,     683 bits loaded under a condition,   their release 1.3 load condition
       law writer, surface store      such as the focal point, window
       and table pin registers        sum, counters, element and time
                                      words, bank records, SRAM address
                                      and data registers
P7     ``u_law.u_open_gate``          the law buffer's 16 mask gates       the bank open
=====  =============================  ===================================  =========================================

The patch adds 54 gates (189 against 135) and 24 flip-flops, and its
synthesized netlist is 3% smaller than release 1.3's at 7.14 ns, since the
held registers lose their feedback multiplexers.

14.3 Safety
-----------

Each gate whose enable is not the load condition of its registers in
release 1.3 carries an RTL assertion that the registers' next value equals
their present value while the gate is shut (``slow_line_held``,
``mag_z_held``, ``part_z_held``, ``square_z_held``, ``valid_line_held``,
``block_held``, ``element_z_held``, ``window_held``, ``point_held``), and
each common gate an assertion that no enable below it is high while it is
low (``entry_gate_covered``, ``access_gates_covered``,
``mask_gates_covered``). Every bench run checks them. The 31 gates of lever
P6, ``u_beat_gate`` and ``u_leg_gate`` take the release 1.3 load condition,
or the enable of every gate below, as their enable. Their checks
(``eco/txseq_lp_sva.patch``, 71 assertion instances such as ``word_held``,
``lane[j].beat_held`` and ``leg_held``) are clocked on the free ``clk`` and
read the enable at the gate's own pin: while it is low, the next value that
release 1.3's load condition and data expression give must equal the
register's present value. The condition and expression are written out
from release 1.3's RTL rather than taken from the new enable wires, so an
enable that closes early is caught, as a planted early close of the law
word gate, of ``u_beat_gate`` and of ``u_leg_gate`` shows (``make -f
tools/sim.mk lp-close-fault``). A form with ``$past`` reported false
failures in the bench simulator on gated clocks and is not used. The
patch adds assertions only, and release 1.4's routed DEF is unchanged.

The hazards of Section 12 of the plan each have a bench case (release 1.4
bench patch, ``eco/txseq_lp_tb.patch``), outside the workload run, which
stays as it is: a stall from a Hadamard law into a focal law, mode changes
from focal to Hadamard and full matrix and back, settings written as a
frame ends, core resets while idle with the gates shut and inside row fills
and compares, triggers as the drain closes, and the column load that starts
during the previous column's last compare, timed at the ports against
release 1.3. A lock-step simulation runs every bench run with release 1.3's
RTL beside the low-power RTL and compares every output port and every SRAM
input in every ``clk`` and ``pclk`` cycle (``make -f tools/sim.mk lockstep
LP=1``). The equivalence tool's sequential proof of the two RTLs from reset,
with the SRAMs boxed and paired, gave no answer within its budget, so that
item stays open and the lock-step run stands in.

14.4 Implementation
-------------------

The part is synthesized from the patched RTL at high effort and laid out by
the release 1.0 scripts with the grade's spare cells (``make lp-gds``), with
two settings of its own. The tree takes no cell larger than
``sg13g2_buf_8`` below its root, and a stage after the timing repair of the
routed database
(``flow/power_recover.tcl``) mends hold to 0.12 ns in both modes, downsizes
cells on paths with slack while setup keeps 0.1 ns at the slow corner, mends
any end left under the flow's 0.1 ns hold margin and routes the touched nets
again. Leaf clusters of 120 um instead of release 1.0's 60 um saved a
further 0.7 mW but left clock gates on long leaves with 162 ps of slew at
the typical corner, over the 150 ps bar, and moving each clock gate to the
middle of its registers saved 0.1 mW for 35 to 40 ps of skew. Neither is
used.

14.5 Status
-----------

The layout passed the whole sign-off of ``signoff/txseq_lp.toml`` with the
kit's extra DRC rules and under the release bars (run 020). The table below compares the
released layout with the baseline, release 1.3's RTL laid out by the same
scripts with release 1.0's tree cells and no downsizing (run 017).

=========================================  ==============  ================
Figure                                     Baseline        Release 1.4
=========================================  ==============  ================
Power at the workload, typical             48.40 mW        37.68 mW
Power over the ``modes`` run               20.38 mW        17.00 mW
Clock gates, flip-flops                    135, 7,421      189, 7,445
Synthesized cells                          33,258          32,118
Tree buffers, levels                       2,156, 14       2,730, 13
Setup slack, slow corner                   \+0.879 ns      \+0.109 ns
Hold slack, fast corner                    \+0.100 ns      \+0.113 ns
Law period, column load                    320, 2,065      320, 2,065
=========================================  ==============  ================

Measured alone on layouts, the RTL patch saves 10.49 mW and the layout
settings 1.83 mW, and together they save 10.72 mW, 20% under release 1.1's
47.1 mW.

15 Release 1.5: compact low-power part
======================================

15.1 Slot
---------

Release 1.5 is release 1.4's function and RTL (the release 1.1, 1.3 and 1.4
patches), synthesized again at 7.14 ns and laid out in the smaller slot
that the chip's floorplan gives the low-power part. The slot has release
1.0's shape and keeps each interface on its edge. It is fixed from the
start, and its LEF size and pin map are handed over before detailed
routing. Constraints, corners, port budgets, the hold margin, scan in nine
chains with shift at 25 MHz, the spare cells, the drop limit, the tree
settings and the bars of the timing, clock and scan checks are release
1.4's, and power at the workload stays at most 38.0 mW.

The slot on the site and row grid of Section 8.1 is given below.

================================================================  ==========================
Item                                                              Value
================================================================  ==========================
Die                                                               1,716.00 x 1,224.72 um
Die area, against release 1.0's 2,630,540 um2                     2,101,620 um2 (79.9%)
Margins, as release 1.0 (31 sites, 4 rows)                        14.88 um (x), 15.12 um (y)
Core                                                              1,686.24 x 1,194.48 um
Sites and rows                                                    3,513 x 316
Core area                                                         2,014,200 um2
Macros                                                            471,699 um2
Release 1.5 netlist at the floorplan, without scan                56% of the core
Placed, with scan flops, tree-less (run 021)                      60.8%
Routed, fill and decap aside (run 021)                            63.1%
================================================================  ==========================

15.2 Budgets
------------

Width. Two strips side by side take 1,568.96 um, and with the 40 um between
them and the 20 um keep-outs to the core edges 1,648.96 um of the 1,686.24
um core. Every net from north of a strip row to south of it then passes
through 147 um of the row (gap, keep-outs and die margins), against 343 um
in release 1.0. Metal2 and Metal4 give 306 tracks each over 147 um, of
which the flow's global-route derating leaves 368, and 80% of these is the
ceiling of 300 nets past each strip row. The count covers clock, resets,
``scan_en`` and scan links, and is taken on each arrangement's own
placement (``flow/strip_crossings.py``).

Height. The table below takes the height of the core in release 1.0's
arrangement with release 1.5's netlist.

================================================================  ==========================
Item                                                              Height
================================================================  ==========================
Sample-bus pins, 193 at 2.1 um pitch with 20 um at each end       443 um
Two strip rows                                                    238 um
Channel, 185,100 um2 of cells at 0.65 over the 1,646 um that it   214 um (57 rows)
can span, with its two 20 um keep-outs
South band left for the engines, surface store and law buffer     300 um
================================================================  ==========================

The two couplant engines and the part engine hold 391,000 um2 with scan
flops (run 021), and the south band gives 506,000 um2 of which the surface
store and the law buffer with their keep-outs take 145,000 um2. At 0.65
the band holds 235,000 um2 of cells, so release 1.0's arrangement does not
hold the engines. The bus pins may close to the pitch that their layers
allow: Metal3 and Metal5 each need 0.42 um, so alternating pins can stand
at 0.84 um, which takes the bus band down to 201 um.

15.3 Arrangements
-----------------

Two arrangements were laid out to global route with release 1.4's scripts
(run 021), with the units left to the placer and the macros placed by
``flow/floorplan_compact.tcl`` (``COMPACT_PLAN``).

Rows. Two rows of two strips face one channel south of the core's centre,
as in release 1.0 but with the bus pins at 1.26 um, the surface store north
of the table by the east pins and the law buffer under the south row. The
engines, the register file and the sequencer fill the north band. The
channel's units spill into the south band beside the law buffer, so that
the south row carries 439 to 470 nets, and global route found 978 and 995
gcell edges over the derated capacity, nearly all in the centre gap and
the side keep-outs of the south row. With the channel at 64 rows the
surface store rose so far that the ``srf_*`` pins met the bus pins, which
breaks the east edge's pin order.

Column. The strips stand as two facing pairs in one column on the west
side, each pair around a channel of its own (strip 0 over strip 1, strip 2
over strip 3, lanes 0 to 7 and 8 to 15). The compare tree's last levels
sit between the pairs and at the channels' east mouths. The bus runs over
the column at 0.84 um pitch, the engines, register file, sequencer,
surface store and law buffer fill the 862 um wide east part, and the
north-to-south nets pass the strips through the east part, so that no
strip row carries more than 209 nets on the routed layout.

The table below compares them at placement and global route (run 021).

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

The column is used. It holds the crossing nets at their source, since the
engines, registers and sequencer sit beside the channels' mouths rather
than across a strip row, and it closes at global route with one gcell
edge over the derated capacity by one track and with timing and power to
spare. The rows
arrangement breaks the ceiling of 300 nets at its south row on its own
placement and congests there. The placed pictures of both are
``doc/txseq_compact_rows.png`` and ``doc/txseq_compact_column.png``.

::

   north:  APB, shot control, clk, resets, scan (over the east part)
   +------------------------------------------------------------------+
   | west pins ===== sample bus, 0.84 um pitch (Metal3, Metal5) ===== east pins
   | sample stage 1, part engine          APB bridge, part engine     |
   | [strip 0, R0, pins down]           |  registers, sequencer       |
   | -- channel: lanes 0-7, row file -- |        [surface store] <-- srf_*
   | [strip 1, MX, pins up]             |                             |
   |     compare tree, last levels      |  couplant engines 0 and 1   |
   | [strip 2, R0, pins down]           |                             |
   | -- channel: lanes 8-15, row file - |  law writer, drain          |
   | [strip 3, MX, pins up]             |      [law buffer]           |
   +------------------------------------------------------------------+
   south:  pul_* (under the law buffer)

The column's heights add up as the table below lists.

================================================================  ==========================
Item                                                              Height
================================================================  ==========================
Bus band, 193 pins at 0.84 um from 20.16 um under the core top    181.44 um
Keep-out between the lowest bus pin and strip 0                   21.08 um
Four strips                                                       475.12 um
Two channels, 49 rows of cells each between 20 um keep-outs       450.40 um
Gap between the pairs                                             43.76 um
Strip 3 above the core's south edge                               22.68 um
Core                                                              1,194.48 um
================================================================  ==========================

15.4 Pins and supply grid
-------------------------

Port names, the edge of each interface and the order of the pins along
each edge are release 1.0's. The sample bus alternates Metal3 and Metal5
at 0.84 um, with each ``smp_out_*`` bit at the height of its ``smp_in_*``
bit, from 1,189.44 um down to 1,028.16 um. The ``srf_*`` pins stand on the
east edge above the surface store and below the bus, the ``pul_*`` pins on
the south edge under the law buffer, and the north pins, in release 1.0's
order at 2.4 um, over the middle of the east part. The view's pin check
(``flow/compare_lef_pins.py --slot``) holds the LEF to the slot's size and
to release 1.0's names, layers, edges and order.

The supply grid is drawn for the slot by ``flow/pdn.tcl``: TopMetal1
straps at release 1.0's pitch, which are the supply pins, Metal5 straps
that stop 20 um under the lowest bus pin, and the macros' own Metal5
grids. A Metal5 piece between a macro and the core edge that meets no
TopMetal1 strap is left out. The feed points are where the chip's TopMetal2
straps are assumed to cross the TopMetal1 pins, every 120 um
(``signoff/txseq_compact_power.toml``).

15.5 Per-level figures of the checks
------------------------------------

The project's floorplan checks take each level's figures from the table
below. Releases 1.0 to 1.4 keep release 1.0's, and their DEFs are
unchanged.

===============================================  =====================  ======================
Check                                            Releases 1.0 to 1.4    Release 1.5 (column)
===============================================  =====================  ======================
Utilization of the core, placed or routed        0.43 to 0.52           0.55 to 0.66
Die width and height                             not held               1,716.00 x 1,224.72 um
Strip arrangement                                two rows, channel      one column, two pairs
                                                 north of centre
Centre gap or gap between the pairs              at least 100 um        at least 40 um
Channel height                                   not held               at least 180 um
Sample-bus pin pitch                             1.5 to 2.5 um          0.8 to 0.9 um
Metal5 straps, top                               917 um                 20 um under the lowest
                                                                        bus pin
Sample stages, distance from the bus pins' band  20 um                  20 um
Nets past a strip row                            not held               at most 300
===============================================  =====================  ======================

The scan slices are cut by flop count from west to east at every level,
eight on ``clk`` and one on ``pclk``, so they follow each outline and hold
no coordinate, and the chain check holds nine chains within one flop of
each other at every level. Each changed check was seen to fail on a wrong
copy of the release 1.5 layout (``make compact-check-faults``): a strip
moved into the bus band, the Metal5 straps raised into it, a sample stage
moved 400 um out of it, release 1.0's figures on the slot, the rows
arrangement's placement against the crossing ceiling, and release 1.0's
view against the slot.

15.6 Status
-----------

The column layout passed the whole sign-off of
``signoff/txseq_compact.toml`` with the kit's extra DRC rules (run 021), and
the table below compares it with release 1.4 (run 020).

=========================================  ==============  ================
Figure                                     Release 1.4     Release 1.5
=========================================  ==============  ================
Die                                        1,911.84 x      1,716.00 x
                                           1,375.92 um     1,224.72 um
Utilization, routed                        50.4%           63.1%
Power at the workload, typical             37.68 mW        37.21 mW
Setup slack, slow corner                   \+0.109 ns      \+0.118 ns
Hold slack, fast corner                    \+0.113 ns      \+0.114 ns
Static drop                                0.094%          0.114%
Tree buffers on ``clk``, levels            2,730, 13       2,338, 13
Routed wire                                2,574 mm        2,238 mm
Nets past a strip row, at most             509 (south)     209
Law period, column load                    320, 2,065      320, 2,065
=========================================  ==============  ================

The worst setup path at the slow corner runs inside the part engine, from
``square_z`` to ``radicand``, through 38 cells (6.35 ns) with 23 ps of
wire, and its capture clock arrives 0.25 ns before its launch clock: logic
depth and the downsizing stage's 0.1 ns aim bound it, not the slot. The
worst hold end at the fast corner is a scan link in the south channel,
from ``u_table.strip[2].wen_q`` to the next capture register (+0.114 ns),
which the flow's 0.1 ns margin holds.


16 Release 1.6: memory self-test
================================

16.1 Purpose
------------

The six SRAMs hold 81,920 bits and 471,700 um2 of the block, and in
releases 1.0 to 1.5 none of them can be tested in production. Full scan
treats the macros as boxes, no port reads the strips, and the macros' own
test ports are tied off, so a die with a defective memory passes its
tests. Release 1.6 adds a memory self-test to release 1.5 (level
``txseq_bist``). It is started from the APB, screens every macro at the
core clock, and locates the first failure of each macro, with no new pin.
Everything else is release 1.5: release 1.4's function, the slot and
column arrangement of Section 15, the pins and their order, the
constraints, corners, port budgets, scan and spare cells. The registers and
the rules of operation are given in the TXSEQ Interface Specification,
Sections 6 and 11.

16.2 Algorithm
--------------

All six macros are 256 words deep and are tested side by side in
lock-step, one operation per ``clk`` cycle. The test runs March C- twice,
first on a solid background and then on a checkerboard, and ends with an
element for the write masks. On the checkerboard the background of an
even address is 0x5555... and of an odd address 0xAAAA..., so that
neighbouring bits and neighbouring words differ. In the table, w0 writes
the background of the address and w1 its complement, and r0 and r1 read and
expect them. Up runs from address 0 to 255 and down from 255 to 0.

=======  ============  ============  ========================================  ======
Element  Background    Order         Operations                                Cycles
=======  ============  ============  ========================================  ======
0        solid         up            w0                                        256
1        solid         up            r0, w1                                    512
2        solid         up            r1, w0                                    512
3        solid         down          r0, w1                                    512
4        solid         down          r1, w0                                    512
5        solid         up            r0                                        256
6 to 11  checkerboard  as 0 to 5     as elements 0 to 5                        2,560
12       mask          up            w all ones, w 0x0000... under the even    1,280
                                     bits' mask, r 0xAAAA..., w 0x5555...
                                     under the odd bits' mask, r 0x0000...
=======  ============  ============  ========================================  ======

The test takes 25 operations per word, 6,400 cycles, plus the latency of
the command and compare pipeline. The bound is 8,192 cycles from the
accepted start to the done bit (figure ``bench_bist_cycles``).

The mask element writes ones, then zeros with only the even bits enabled,
so the word reads 0xAAAA... unless an odd mask bit has written while
masked. It then writes 0x5555... with only the odd bits enabled, so the
word reads zero unless an even mask bit has written. Both halves of the
mask are therefore tested, which a second write of zeros would not do for
the even half. The surface store and the law buffer have their mask pins
tied to ones, so the element writes their whole word, and they are
expected to read zero after the second write and 0x5555_5555 (the law
buffer 0x1_5555 on bits 16 to 0) at the end.

16.3 Faults detected
--------------------

The test detects in every cell of every macro the faults listed below, and
each is located to its macro, address, bit and element.

=====================================  =============================================
Fault                                  Detected by
=====================================  =============================================
Stuck at 0 or 1                        the reads of both values in elements 1 to 5
Transition, rising or falling          r1 after w1 and r0 after w0
Address decoder, two addresses on one  the up and down elements, which write one
word                                   address and read the other before it is
                                       written again
Coupling between neighbouring words    the up and down elements on both
                                       backgrounds
Coupling between neighbouring bits     the checkerboard, whose neighbouring bits
in a word                              differ in every write
Mask bit that writes while masked,     element 12, on the strips
even and odd bits
=====================================  =============================================

The test drives each macro through its functional pins, so the pin
registers, their selects and the macro's input pins are tested with the
cells. The law buffer's function writes and reads only bits 16 to 0, and
its bits 31 to 17 are tied to 0 on the data pins and never read. The test
covers bits 16 to 0 of the law buffer, and a fault in the other bits
cannot change a law word. The strips' data pins carry one 16-bit word four
times, so every pattern above repeats every 16 bits. The law buffer's
function uses only the addresses whose bit 6 is 0, but the test covers all
256 words.

16.4 Structure
--------------

A controller, ``txseq_mbist``, sits beside the register file and issues one
command a cycle: operation, address, background and mask phase. A collar
beside each macro registers the command, so each collar is reached through
one register stage of about 20 nets. A select at the D input of each
existing SRAM pin register (address, data, mask, ``MEN``, ``WEN`` and
``REN``) takes the collar's command while the test runs. The strips'
lane register drives the mask pins in groups of 16 and keeps its four
bits. A test write also loads a second four-bit register for the odd bits
of each group and sets a split flag, which the reset and the next
functional write clear, so that the odd bits are masked apart from the
even ones only after a test write. In function every mask pin follows the
lane register as in release 1.4 from reset on. A register widened to
eight bits was tried first, and the proof against release 1.4 found its
free halves able to differ before a strip's first write. No new net
reaches a macro pin, and the kit's test port (``A_BIST_*``) stays tied
off as in release 1.4.

The read data is compared one cycle after the existing ``DOUT`` capture
register (the strips' capture registers, the surface store's point
register and the law buffer's read register), so nothing new loads
``DOUT``. The gate enables of those capture registers gain a test term,
and release 1.4's held-register assertions are extended to it. The
comparators' inputs are held while the test is idle, since the capture
registers change on 256 of every 320 workload cycles and the workload has
0.79 mW of room under 38.0 mW. Every new register sits behind a clock gate
that opens only while the test runs or on a write to its registers.

The kit's test port was not used. Its ``A_BIST_EN`` switches the macro's
clock and has no timing arc, its reads have no ``DOUT`` arc from
``A_BIST_CLK``, the tree stage moves only ``A_CLK`` to the early branch,
and it would bring 718 new nets to pin edges whose channels are already
full in the slot.

16.5 Operation and hazards
--------------------------

A start is accepted only with the law buffer empty and the block idle:
no frame runs, no surface is loading, no surface point is accepted in the
same cycle, ``law_ready`` is 0, no shot is draining, the law buffer's
writer is idle, no test runs and ``test_mode`` is 0. Otherwise it is
refused with ``apb_pslverr``. The writer's term covers the cycle after
``STATUS.busy`` falls, in which the frame's last law is still being closed
and ``law_ready`` has not yet risen. A start accepted there would let a
trigger drain the law buffer while the test writes it. Since a
trigger is taken only with ``law_ready`` = 1, no shot can begin in the
start cycle, and a Hadamard law with shots left must be fired or cleared
by a core reset before a test.

During the test ``srf_ready`` is 0, a trigger is ignored as any trigger
without a law is, and a frame start is refused. The test overwrites every
macro, so the stored surface is discarded when the start is accepted:
``srf_valid`` and the point count read 0 from the next cycle, and a focal
start after the test needs a new surface. Hadamard and
full-matrix frames can start at once. Each macro keeps a pass or fail
result and, for its first failure, the address, the lowest failing bit and
the element. These hold until the next start or core reset.

A core reset during the test ends it, with every select back on the
function. With ``test_mode`` = 1 the selects stay on the function, a start
is refused and a running test ends. In shift the pin registers are in the
scan chains as in every earlier release, and no logic holds ``MEN`` at 0,
so a shift may write the macros. Their content is undefined after scan
and is rewritten by the test. With the self-test registers never accessed and
the version byte of ``CAP`` masked, every port and every SRAM pin behaves
cycle for cycle as release 1.4's.

16.6 Budgets
------------

The self-test is estimated at about 2,800 cells and 45,000 um2, made up
of the selects (about 700 cells), the isolated comparators with their
priority encoders, and about 270 scan flops of commands and results. The
selects sit on the SRAM input paths, which leave about 4.5 ns of slack even
at 6.25 ns, and add nothing to the ``DOUT`` paths. Release 1.5's routed
cells and macros cover 63.1% of the 2,014,186 um2 core, so 45,000 um2 more
gives about 65.3%, inside the band of 0.55 to 0.66 that the floorplan
check holds for the slot. The level keeps release 1.5's figures for the
floorplan check, and its cell count is bounded at 70,000, twice the
estimate of about 35,000.

16.7 Fault models and expected results
--------------------------------------

The self-test is verified on macros with planted faults. The bench cannot
reach inside the design, so the faults come from the project's simulation
model of each macro type, which the sign-off uses in place of the kit's
cell model (``tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv`` and
``tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv``). Each model has the kit
cell's name and pins and instantiates the kit's behavioural core
(``SRAM_1P_behavioral_bm_bist``) unchanged, compiled from the kit's own
file. Without a fault plusarg for its instance it behaves as the kit's
model.

A run plants at most one fault in each macro with a plusarg of the form
``+sram_fault_<key>=<kind>:<p1>:<p2>``, in which p1 and p2 are decimal.
The model finds its key in its own instance path, in the RTL
(``u_table.strip[0].u_sram.u_macro``) as in the flattened netlist
(``\u_table.strip[0].u_sram.u_macro``). The keys are given below.

=========  ===========================  ===============================
Key        Macro                        Macro index m (``BIST_RESULTm``)
=========  ===========================  ===============================
strip0..3  ``u_table.strip[k]``         0 to 3
surface    ``u_surface``                4
law        ``u_law``                    5
=========  ===========================  ===============================

The fault kinds are given below, where a is an address and b a bit.

=====  =======  ===================================================================
Kind   p1:p2    Behaviour
=====  =======  ===================================================================
sa0    a:b      cell (a, b) always holds 0
sa1    a:b      cell (a, b) always holds 1
tfr    a:b      cell (a, b) cannot rise: a write of 1 while it holds 0 leaves 0
tff    a:b      cell (a, b) cannot fall
af     a1:a2    every access to a2 reaches the word of a1, and a2's own word is
                never reached
cw     a:b      a write that makes cell (a, b) rise inverts cell (a+1, b)
cb     a:b      a write that makes cell (a, b) rise inverts cell (a, b+1) after
                the write
mw     a:b      at address a, bit b is written even while its mask bit is 0
=====  =======  ===================================================================

The address fault remaps the address pins of the core, and the mask fault
sets one mask bit at the core's pins. For the other kinds the model keeps
the state of the faulty cell (and of the coupled cell) itself, updates it
on each write that the core takes, and gives it on that bit of ``DOUT``
whenever the core loads ``DOUT``, on a read and on a write-through. The
core's own copy of those bits is never read. A faulty cell starts at 0 at
time 0 (an sa1 cell at 1), so a fault run must start the self-test before
any functional write of that macro. Every other cell starts as in the
kit's model. A cw fault needs a below 255, a cb fault b below the top bit,
and two different addresses for af. A plusarg that names no valid fault
stops the run with an error.

The mask fault is planted on the strips alone. The surface store and the
law buffer have their mask pins tied to ones, so a mask bit that writes
cannot be seen there, and the reference model refuses it.

Reference model. ``model/txseq_mbist.py`` runs the 6,400 operations of
Section 16.2 on a modelled memory of each macro with the same fault, and
compares the bits of Section 16.3 (63 to 0 on a strip, 31 to 0 on the
surface store, 16 to 0 on the law buffer, whose data pins 31 to 17 are
tied to 0). It keeps the first failing read of each macro and gives it as
the ``BIST_RESULTm`` word: bit 31 set, the element in bits 27 to 24, the
lowest failing bit in bits 21 to 16 and the address in bits 7 to 0. A
macro that passes reads 0.

The first failures that the model gives for one fault at (a, b) are
listed below. Every kind but mw is found on the solid background, before
the checkerboard is reached. The mw fault is found only in the mask
element, since the elements before it write whole words.

=====  =======  =================  =====================
Kind   Element  Address            Lowest failing bit
=====  =======  =================  =====================
sa0    2        a                  b
sa1    1        a                  b
tfr    2        a                  b
tff    3        a                  b
af     1        higher of a1, a2   0
cw     1        a+1                b
cb     2        a                  b+1
mw     12       a                  b, even or odd
=====  =======  =================  =====================

On the law buffer a fault in bits 31 to 17, and a cb fault at bit 16,
leaves the macro passing.

Expected results. The bench's fault runs carry ``+fault_set=N`` (N from 1,
numbered without gaps) with their fault plusargs.
``python3 model/txseq_mbist.py --write`` reads them from the design file
and writes ``tests/mbist/results.hex``, six words for each set at line
6N + m, with set 0 fault-free (all zero), after a header line that names
the command. The bench reads the file with ``$readmemh`` and compares each
``BIST_RESULTm``. ``--check`` fails when the committed file differs from
what the model writes, and a run that plants faults without a fault set
is refused.

Checks of the models. The model's tests derive each kind's first failure
on each macro type by hand and hold it as a rule at random cells. Two
simulation checks relate the fault models to the kit and to the reference
model, and both run in both simulators.

* The project model and the kit's cell model (compiled under another
  name) take the same 20,000 random accesses on both macro types, with
  write-through, random, even-bit and odd-bit masks and stretches on the
  test port, and ``DOUT`` must agree in every cycle. A planted fault of
  each kind on each macro type must make the same run fail.
* The March sequence of Section 16.2 runs directly on six project models
  named as in the flattened netlist, with the mask and data pins tied as
  in the design. The six result words must equal the reference model's
  for a fault-free set, nine fault sets that hold every kind on every
  macro type, and each of the bench's fault sets.

16.8 Status
-----------

The layout of release 1.6 passed the whole sign-off of
``signoff/txseq_bist.toml`` with the kit's extra DRC rules (run 023). The
table below compares the measured figures with the budgets of Section
16.6 and the limits.

===========================================  ===================  ==================
Figure                                       Budget or limit      Measured (run 023)
===========================================  ===================  ==================
Cells added by the self-test, synthesized    about 2,800          2,513
Area added, synthesized                      about 45,000 um2     38,266 um2
Flip-flops added                             about 270            342
Utilization of the core, routed              about 65.3%,         65.2%
                                             0.55 to 0.66
Cells of the level                           at most 70,000       34,631
Cycles from the accepted start to done       at most 8,192        6,406
Power at the workload, typical               at most 38.0 mW      37.07 mW
Power during the self-test, typical          none                 54.47 mW
Static drop during the self-test             at most 3%           0.110%
Setup and hold slack                         at least 0           +0.134, +0.118 ns
===========================================  ===================  ==================

The flip-flops exceed the estimate. They are the results (114), the
collars (140), the three copies of the March position (45), the
controller's state (10), the law buffer's test stage (13) and the strips'
odd-bit masks and split flags (20).


17 Release 1.7: double-buffered table
=====================================

17.1 Purpose
------------

A focal frame computes no law while the couplant engines load a column's
table, which takes 2,065 cycles at two engines against a law period of
320. In release 1.6 the first law of a column is ready ``LOAD_CYCLES`` +
240 cycles after the last law of the column before, so the workload frame
of 4 columns by 4 rows takes 13,177 cycles where its 16 laws need 5,120.
The chip's high-frame-rate product needs the law rate to hold across
column boundaries.

Release 1.7 (level ``txseq_dbuf``) doubles the table into two banks of four
strips. The lanes read one bank for column c while the couplant engines
load column c + 1 into the other, and the banks swap at the column
boundary. The surface store becomes the kit's two-port macro, so that the
part engine and the couplant engines read it in the same cycles. Everything
else is release 1.6: the law values bit for bit, the modes, the low-power
gating, the self-test's March table, the pins, the constraints, scan in
nine chains, the registers apart from ``CAP`` and the self-test's status
and results, and ``COUPLANT_ENGINES`` (2, accepting 1 to 3). The RTL is a
patch of release 1.6's (``eco/txseq_dbuf_rtl.patch``, applied by ``make
dbuf-src``), and releases 1.0 to 1.6 stay buildable with their DEF
checksums. The register changes are given in the TXSEQ Interface
Specification, Sections 6 and 12.

17.2 Why one bank cannot hide the load
--------------------------------------

In each law the compare reads every strip in 256 of the 320 cycles, one
address a cycle, and so reads all 256 words of every strip (64 elements by
four beats). A single-port strip is therefore free for one stretch of 64
cycles a law, between the last beat of one compare and the first beat of
the next.

A column load writes 1,024 16-bit items into each strip, each under its
lane mask. At two engines they arrive over 2,065 cycles, about 160 a strip
in each law period, and they do not fit in 64 free cycles. Gathered into
whole words of four lanes, the writes fall to about 40 a law period, which
would fit. The words that complete during the 256 reading cycles, about
one every eight cycles, would then have to wait for the free stretch in a
buffer of about 32 words a strip, or 8,192 bits for the table. The kit's
deeper 512x64 macro does not help either. Four such strips would hold two
columns, but each still has one port, which the compare keeps busy in the
same 256 cycles of every law.

17.3 Banks and swap
-------------------

The table is two banks of four strips. In either bank the couplant
engines' writes and the lanes' reads keep the strip, lane and address
mapping of Section 4.2, so the two strips of one index hold the same words
of their columns. The ten macros of the block are listed below.

=================================  =====================================  ==================  ====================
Instance                           Macro                                  Size                Use
=================================  =====================================  ==================  ====================
``u_table.bank[0].strip[0..3]``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 x 118.78 um  table, bank 0
``u_table.bank[1].strip[0..3]``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 x 118.78 um  table, bank 1
``u_surface``                      ``RM_IHPSG13_2P_256x32_c2_bm_bist``    702.83 x 136.97 um  surface store
``u_law``                          ``RM_IHPSG13_1P_256x32_c2_bm_bist``    416.64 x 118.78 um  law buffer
All ten                                                                   891,200 um2         471,699 um2 in release 1.6
=================================  =====================================  ==================  ====================

Each strip keeps release 1.6's pin registers, lane register with its
odd-bit mask and split flag, ``DOUT`` capture register and self-test
collar, so nothing sits between a macro's ``DOUT`` and its capture
register, and the self-test reads all eight strips in the same cycle. A
2:1 bank select between the capture registers of the two strips of index k
feeds lanes 4k to 4k + 3 from the bank that is read. The macros of an idle
bank have ``MEN`` at 0, and the clock gates of their pin and capture
registers are closed.

Column c of a focal frame is read from bank c mod 2. While the lanes read
it, the couplant engines write column c + 1 into the other bank. At the
swap the loaded bank becomes the one that is read, and the load of the
next column starts in the bank just left.

17.4 Bank state
---------------

The bank state is the bank that is read, the bank that is loaded and
whether a loaded column waits for its swap. It changes only at the events
listed below, where C is the number of columns.

=======================  ===================================================================
Event                    Bank state afterwards
=======================  ===================================================================
Accepted focal start     no bank read, column 0 loading into bank 0
Swap to column c         bank c mod 2 read, column c + 1 loading into bank (c + 1) mod 2
                         when c + 1 < C, and no load otherwise
Frame end                both banks free, bank 0 first
Core reset               both banks free, bank 0 first, no write pending on either bank
=======================  ===================================================================

A refused start, of a frame or of the self-test, changes nothing. This
covers a ``CTRL`` start while a frame runs, a focal start without a
complete surface and every other refusal of the TXSEQ Interface
Specification, Sections 6.2 and 6.4, so a load that overlaps a column goes
on and the frame's laws are unchanged. A core reset in the middle of an
overlapped load ends it with no write pending, and the next frame starts
in bank 0. A frame of one column loads once. Hadamard and full-matrix
frames use no table and keep their timing. Configuration writes stay
refused while a frame runs, so the window, slownesses and geometry of the
next column are those of the frame.

17.5 Schedule
-------------

L is ``LOAD_CYCLES`` at the build's engine count, R the rows and C the
columns of a focal frame. The load keeps the phase schedule and items of
Section 4.4, so ``LOAD_CYCLES`` and the limit of 4,200 engine-cycles are
unchanged. Column 0 loads bank 0 from the frame start, and its first law
is ready L + 280 cycles after ``srf_ready`` falls, as in release 1.6.
Within a column laws are ready 320 cycles apart.

The load of column c + 1 into bank (c + 1) mod 2 starts at the swap that
makes bank c mod 2 the read bank, which for column 0 is the end of its own
load. That bank was last read by the last law of column c - 1, which is
complete by then. The load takes L cycles. The swap to column c + 1 waits
for both the end of that load and the last compare of column c, and the
row-0 fill of column c + 1 overlaps the tail of that compare as the row
fills do within a column. The load of column c + 2 therefore never starts
before the swap to column c + 1. A pulser stall that fills the law buffer
stops the compare and never the load.

Column c's laws take 320 (R - 1) cycles after its first, and the next
column's load ends L cycles after the swap that started it. Counted
between rises of ``law_ready`` with the law buffer never full, the first
law of column c + 1 is ready exactly

   G(R) = max(320, L - 320 (R - 1))

cycles after the last law of column c. A column of R rows thus costs
max(320 R, L) cycles after the first column, and a boundary costs one law
period once 320 R covers the load. The table below gives L, the rows that
this needs and the gap for the column heights that the bench runs, beside
release 1.6's gap of L + 240.

=========  =====  ===============  =====  =====  =====  =====  ============
Engines N  L      Rows for a gap   G(3)   G(4)   G(7)   G(8)   Release 1.6,
                  of 320                                       L + 240
=========  =====  ===============  =====  =====  =====  =====  ============
1          4,113  13               3,473  3,153  2,193  1,873  4,353
2          2,065  7                1,425  1,105  320    320    2,305
3          1,385  5                745    425    320    320    1,625
=========  =====  ===============  =====  =====  =====  =====  ============

The workload frame, 4 columns by 4 rows at two engines, is built up
below from the fall of ``srf_ready`` to its last law.

===========================================  ===============  ===============
Step                                         Release 1.6      Release 1.7
===========================================  ===============  ===============
First law, L + 280                           2,345            2,345
Three more laws in each of four columns      3,840            3,840
Three column boundaries                      6,915            3,315
Start to last law                            13,100           9,500
===========================================  ===============  ===============

Each boundary saves 1,200 cycles, so the window of the workload run, which
is 13,177 cycles in release 1.6, is estimated at about 9,580 cycles. The
bench's ``workload_deep`` run (4 columns by 8 rows through the workload's
surface and configuration, two engines) prints ``FIGURE column_gap_cycles
N``, the longest interval between two consecutive rises of ``law_ready``
across a column boundary, which is planned at 320 cycles against the limit
of 360.

17.6 Surface store
------------------

The surface store is the kit's 256x32 two-port macro, and its ports are
used as listed below.

====  ======================  =====================================================
Port  Users                   Accesses
====  ======================  =====================================================
A     east loader (``srf_*``  writes of the stream's points while no frame runs,
      stream), part engine    reads of the column's candidates for every row fill
B     couplant engines        reads of the next column's window during a load
====  ======================  =====================================================

During an overlapped load the part engine reads column c's window on port
A while the couplant engines read column c + 1's on port B, so neither
waits for the other. The macro has no conflict handling between its ports.
The loader writes only while no frame runs and the couplant engines read
only within a focal frame, so no word is written on one port while the
other reads it. ``A_DLY`` and ``B_DLY`` are tied to 1 as the kit requires,
and both test ports are tied off as on the other macros.

17.7 Scan gates
---------------

Every macro's ``MEN``, and both ``A_MEN`` and ``B_MEN`` of the surface
store, is the output of its pin register ANDed with the inverse of
``scan_en`` by a gate after that register. A scan shift therefore neither
writes nor reads an SRAM, which no earlier release holds (Section 16.5).
The gate adds one cell to an SRAM input path and nothing between ``DOUT``
and its capture register. Capture cycles run with ``scan_en`` at 0 and can
still access the macros, so their content after a scan test stays
undefined.

A bench run holds ``test_mode`` and ``scan_en`` at 1 for several hundred
cycles with random data on ``scan_in``, while the project's macro models
count every access, and the count must stay at 0. A planted fault that
removes one of the gates must make that run fail.

17.8 Self-test on ten macros
----------------------------

All ten macros run release 1.6's March table (Section 16.2) in lock-step,
256 words each, one operation a cycle. The test thus still takes 6,400
operation cycles plus the pipeline, at most 8,192 cycles from the accepted
start to done. The macros are numbered as below, and macro m reports in
``BIST_RESULTm``. Indices 0 to 5 keep their release 1.6 meaning.

======  =========  ===============================  ==========================
m       Key        Instance                         Bits tested
======  =========  ===============================  ==========================
0 to 3  strip0..3  ``u_table.bank[0].strip[0..3]``  63 to 0
4       surface    ``u_surface``                    31 to 0, on ports A and B
5       law        ``u_law``                        16 to 0
6 to 9  strip4..7  ``u_table.bank[1].strip[0..3]``  63 to 0
======  =========  ===============================  ==========================

The surface store runs each operation on one port while the other port is
idle with its ``MEN`` at 0. The ports alternate from one step of an element
to the next, starting on port A in the ascending elements and on port B in
the descending ones (3, 4, 9 and 10), as listed below. The port of step s
of an element, counted from 0, is thus bit 0 of s (1 for port B), inverted
in the descending elements. The other macros are unchanged.

========  =====  ===========================  =================
Elements  Order  Operations                   Ports, in order
========  =====  ===========================  =================
0, 6      up     w0                           A
1, 7      up     r0, w1                       A, B
2, 8      up     r1, w0                       A, B
3, 9      down   r0, w1                       B, A
4, 10     down   r1, w0                       B, A
5, 11     up     r0                           A
12        up     mask element, five steps     A, B, A, B, A
========  =====  ===========================  =================

On the solid background every cell is read as 0 and as 1 through each
port, by port A in elements 1 and 2 and by port B in elements 3 and 4, and
the checkerboard elements repeat this. Both ports write both values, and
each write is read back before the cell is written again. Port B's w1 of
element 1 is read by port A in element 2 and its w0 of element 2 by port B
in element 3. Port A's w1 of element 3 is read by port B in element 4 and
its w0 of element 4 by port A in element 5. A read stuck at 0 or 1 and a
write that fails to rise or fall are therefore found in elements 1 to 5 on
either port, at every address and bit, whatever the cell's checkerboard
value. The operations, their order and the 25N length are release 1.6's,
and only the port of each operation is new.

The first failure of the surface store is kept across both ports, and bit
28 of ``BIST_RESULT4`` gives the port of that read (0 for A, 1 for B).
Reads are on port B in elements 3, 4, 9 and 10 alone, so the bit is 1
exactly when bits 27 to 24 hold one of these. The other results read 0 in
bit 28.

The reference model was run with each fault confined to one port on every
cell (256 words by 32 bits), and with each port's address fault on every
ordered pair of the first 16 addresses. A pair of addresses behaves as any
other pair with the same order and the same address parities, which the 16
addresses hold in every combination. The misses are listed below beside
those of an alternation by element (even elements on port A, odd ones on
port B), in which port B reads only the background and writes only its
complement. ``make dbuf-model-test`` repeats the sweep and fails on any miss
of sa0, sa1, tfr or tff on port A or of sa0 or sa1 on port B.

=====  ====  ==============  ===================
Fault  Port  Missed          Missed with ports
                             by element
=====  ====  ==============  ===================
sa0    A     0 of 8,192      0 of 8,192
sa0    B     0 of 8,192      4,096 of 8,192
sa1    A     0 of 8,192      0 of 8,192
sa1    B     0 of 8,192      0 of 8,192
tfr    A     0 of 8,192      2,048 of 8,192
tfr    B     0 of 8,192      0 of 8,192
tff    A     0 of 8,192      0 of 8,192
tff    B     0 of 8,192      4,096 of 8,192
af     A     0 of 240        0 of 240
af     B     0 of 240        0 of 240
=====  ====  ==============  ===================

The cells that the alternation by element misses are those where the
checkerboard holds 0 (address + bit odd) for sa0 and tff on port B, and
those at even addresses and odd bits for tfr on port A. Fault sets 2 and 3
of the bench plant such faults, a rise that fails on port A at address 98,
bit 9 and a read stuck at 0 on port B at address 100, bit 5, and both are
expected in element 4 on port B.

Faults that need both ports at once are not covered. These are a read and
a write of one cell in the same cycle and any interference between the
ports, such as a write on one port that disturbs a read on the other, or
two reads in the same cycle. The test runs one port at a time, so it
cannot show them. The function reads on both ports in the same cycles
during an overlapped load, but never writes on one port while the other
reads (Section 17.6).

The start rules, the refusals, the behaviour during and after the test,
the core reset and ``test_mode`` are release 1.6's (TXSEQ Interface
Specification, Section 6.4), and the stored surface is discarded at the
start as before.

Fault models. The project's macro models of Section 16.7 find the key of
bank 1's strips in the instance path. A ``bank[1]`` before ``strip[k]``,
or its flattened forms ``bank_1_`` and ``bank\[1\]``, gives key
strip<k + 4>, and a path with ``bank[0]`` or with no bank, as in release
1.6, gives strip<k>, so release 1.6's fault runs keep their meaning. A
fault ``+sram_fault_surface=<kind>:<p1>:<p2>`` is planted in the array of
the two-port model and is seen by both ports, where af aliases the address
on both decoders. A fourth field ``:a`` or ``:b`` confines it to one port.
Then sa0 and sa1 stick that port's read data bit with the array sound, tfr
and tff make that port's write of the bit fail to rise or fall, and af
aliases that port's decoder. cw, cb and nb are refused with a port field.

The new kind nb (a:b, every macro type, b below the top bit) bridges
neighbouring bits, so that bit b of word a reads as the AND of bits b and
b + 1 of that word. It shows only where the two bits differ, which only
the checkerboard writes, so the reference model finds it in element 7
where a + b is even and in element 8 where it is odd, at address a and
bit b. On the surface store both reads are on port A. On the law buffer
bit 17 is written as 0, so a bridge at bit 16 reads 0 throughout and is
found as a stuck-at 0. The reference model gives the expected result of
each fault set, port included.

17.9 Budgets
------------

The budgets and limits of the level are listed below, and Section 17.12
sets the figures of run 025 against them.

=====================================  ========================  ===============================================
Figure                                 Budget or limit           Basis
=====================================  ========================  ===============================================
Cells of the level                     about 38,000, at most     release 1.6's 34,631, the second bank's pin and
                                       76,000                    capture registers and collars, the bank select,
                                                                 port B, the overlap control and the scan gates
                                                                 (estimated)
Law period                             at most 360 cycles        320, unchanged (Section 4.3)
Column load                            at most 4,200             4,130 at two engines, unchanged (Section 4.4)
                                       engine-cycles
Column gap, ``workload_deep``          at most 360 cycles        320 planned (Section 17.5)
Self-test, accepted start to done      at most 8,192 cycles      6,400 operation cycles plus the pipeline
Energy of the workload run             at most 3,750 nJ          release 1.6's 3,488 nJ and 7.5%
Power at the workload, typical         none                      about 51 mW at 3,488 nJ (estimated)
Outline                                die area at RTL freeze    Section 17.10
=====================================  ========================  ===============================================

The energy is the power at the typical corner over the workload run's
window times the window. Release 1.6 spent 3,488 nJ, 37.07 mW (run 023)
over a window of 94,086 ns. Release 1.7's workload ends about 3,600 cycles
(25.7 us) sooner, so at the same energy its power rises to about 51 mW. The level therefore holds
the energy, and the power goal of 38.0 mW of releases 1.5 and 1.6 does not
apply. The allowance of 7.5% is for the larger clock tree and wires, the
two-port macro's reads and four more macros at leakage.

17.10 Outline
-------------

The ten macros alone take 891,200 um2, 44% of the core of Section 15.1, so
release 1.7 leaves the slot and takes an outline of its own. It is a
rectangle 1.4 wide to 1 high at 46% starting utilization, derived as in
Section 8.1 from this level's own first scan-inserted netlist, before any
crossing ceiling, channel or pin map was set. The die adds release 1.0's
margins of 14.88 um in x and 15.12 um in y, and the pins keep release
1.0's names, edges and order. The derivation is given below.

=============================================  ===========================================
Item                                           Value
=============================================  ===========================================
First netlist                                  RTL of commit 7a45104, 37,125 cells
Standard cells after the scan swap             805,098 um2, ties and synthesis buffers aside
Ten macros                                     891,199 um2
Core needed at 46%                             3,687,604 um2
Core height at 1.4 to 1                        1,622.96 um
Core held                                      4,734 sites by 430 rows, 2,272.32 x 1,625.40 um
Die                                            2,302.08 x 1,655.64 um, 3,811,416 um2
Utilization of the core held                   45.9%
=============================================  ===========================================

The outline is fixed at this level's RTL freeze (Section 17.12), and the
limits hold the die area above with the goal ``die_area_um2`` between
3,811,000 and 3,812,000 um2. The final netlist (37,691 cells) is routed
at 49.2% of the core held (run 028).

17.11 Floorplan
---------------

The two strips of each index face each other across a channel of 44 rows,
bank 0 above in R0 and bank 1 below in MX, so that their ``DOUT`` pins sit
at the same x on either side of it. The capture registers, the bank select
and lanes 4k to 4k + 3 are placed in the channel. A channel holds about
55,800 um2 of these cells with scan flops, which is 119 um of rows at a
density of 0.6 over a strip's 784 um, and 44 rows with the two halos of 20
um. The rows beside the strips' inner ends are held to half density, so
that the compare tree and the sequencer keep room between the strips. The
sample bus enters on the west edge at 0.84 um pitch and leaves on the east
edge, and both stages run over the band above the strips, which no macro
enters. The surface store sits at the east edge under the ``srf_*`` pins
and the law buffer at the south edge under the ``pul_*`` pins.

Two arrangements were laid out to global route from the same netlist
(RTL of commit 987601c). In ``pairs`` the strips stand in two columns of
two facing pairs, indices 0 and 1 on the west edge and 2 and 3 on the
east edge, with the compare tree, sequencer, registers and engines between
the columns and in the south band. In ``rows`` they stand in four strip
rows around two channels, indices 0 and 1 in the north channel and 2 and 3
in the south one, with the compare tree and engines in the band between.
Each strip row leaves 733 um of the die's width beside its two strips.
Metal2 and Metal4 give 1,527 tracks each there, the flow's derating leaves
1,832, and 80% of these, 1,465 nets, is the ceiling for the nets that pass
a strip row from north to south. The table below compares the two.

=========================================  =====================  =====================
Figure                                     pairs                  rows
=========================================  =====================  =====================
Nets past each strip row, north to south   110, 274, 308, 255     125, 309, 438, 184
Gcell edges over capacity, global route    0                      0
Gcells at 90% or more, and at 100%         633, 27                753, 25
Setup slack after placement, slow corner   +0.88 ns               +0.95 ns
Setup slack at global route                +0.18 ns               +0.38 ns
Hold slack at global route                 +0.10 ns               +0.10 ns
Wire length at global route                4,119 mm               4,357 mm
Power estimate at global route             59.6 mW                58.2 mW
=========================================  =====================  =====================

Both arrangements meet timing at global route, and their worst paths are
inside the engines and the sequencer. ``pairs`` was chosen for its fewer
crossings, about 5% less wire and fewer hot gcells. In every earlier try
``rows`` carried 438 to 488 nets past its upper south row, and before the
half-density rows were added it overflowed 4 to 7 gcell edges against 1 to
2 for ``pairs``. The power estimates give release 1.6's sign-off activity
to both banks and both ports and differed by 0.5 to 1.4 mW between runs of
the same netlist, so they do not decide. The placed arrangements are shown
in ``doc/txseq_dbuf_pairs.png`` and ``doc/txseq_dbuf_rows.png``, and the
routed layout of ``pairs`` in ``doc/txseq_dbuf.png``.

The routed ``pairs`` layout at first reached the lanes of all four
channels from one bank register through 2.2 ns of buffers. The RTL now
keeps a copy of the bank bit for each index (commit e608792).

17.12 Status
------------

The RTL of release 1.7 was frozen at commit a4916a2
(``eco/txseq_dbuf_rtl.patch``), and the trial layout and first whole
sign-off used it at commit 1c1f0b5 (run 025). The RTL changed twice after
the freeze. At commit 504de7c the surface store's self-test ports
alternate by operation instead of by element (Section 17.8, TXSEQ Design
Review, item D5), and the assertion ``count_closed`` requires the load
counter's gate to be shut while the sequencer is idle. At commit fe81d61
``srf_ready`` takes the next value of ``STATUS.busy``, so that it is 1 in
the first cycle with busy at 0 (TXSEQ Interface Specification, Sections 2
and 12), and the assertion ``ready_follows_busy`` holds it there. The layout flow
changed once. At this level the last hold repair of the downsizing stage reads the
fast corner with the coupling taken as zero (commit beacb3f), because the
stage's closing route had moved the neighbours of a sample-bus wire and
taken 79 ps of hold after the repair. The limits now hold the outline as
the goal ``die_area_um2`` and name the energy goal
``workload_run_energy_nj`` (item D6).

The released layout is built at commit fe81d61. Its whole sign-off,
recorded in a clean clone, gave SIGNOFF PASS with 29 checks (run 028,
final DEF MD5 174417ead31dd1369a80bc39f4ddf272). The figures of the trial
and of that run are set against the budgets and limits below. Release 1.7
is commit e18f986, signed off under the release bars in a clean clone
(run 029).

=====================================  ========================  ====================  ====================
Figure                                 Budget or limit           Run 025, trial        Run 028, released
=====================================  ========================  ====================  ====================
Cells of the level                     about 38,000, at most     37,715                37,691
                                       76,000
Flip-flops                             none                      8,445                 8,445
Law period                             at most 360 cycles        320 cycles            320 cycles
Column load at two engines             at most 4,200             4,130                 4,130
                                       engine-cycles
Column gap, ``workload_deep``          at most 360 cycles        320 cycles            320 cycles
Workload window                        about 9,580 cycles        9,577 cycles          9,577 cycles
Self-test, accepted start to done      at most 8,192 cycles      6,406 cycles          6,406 cycles
Energy of the workload run             at most 3,750 nJ          3,381 nJ              3,393 nJ
Power at the workload, typical         none                      49.44 mW              49.62 mW
Setup slack, slow corner, 5% OCV       at least 0                \+0.306 ns            \+0.282 ns
Hold slack, fast corner, 5% OCV        at least 0                \+0.093 ns            \+0.110 ns
Static drop at the workload            at most 3%                0.081%                0.073%
Die                                    Section 17.10             3,811,416 um2         3,811,416 um2
Utilization, routed                    none                      49.2%                 49.2%
Nets past a strip row                  at most 1,465             375                   332
=====================================  ========================  ====================  ====================

Every boundary gap of the bench's column frames equals G(R) at one, two
and three engines, and the self-test's results equal the reference model's
in all four fault sets, bank 1's strips and both ports of the surface store
included. The scan shift's SRAM access counts are judged by ``make -f
tools/sim.mk dbuf-scan`` and not inside the sign-off, whose bench judges
the shift by the RTL's assertion on every ``MEN`` pin.
