===============================
TXSEQ Interface Specification
===============================


1 Ports
=======

The block has the ports listed below. Each interface sits on one edge of the
macro. Every output is driven straight from a register, and every input goes
into a register first. Only ``pul_ready`` and ``srf_valid`` may qualify an
enable on the way. The ``clk`` domain is reset by the core reset and the
``pclk`` domain by the APB reset.

=================  ===  =====  ========  =====  ==========================================================================
Port               Dir  Width  Clock     Edge   Function
=================  ===  =====  ========  =====  ==========================================================================
``clk``            in   1                north  core clock, 7.14 ns
``rst_n``          in   1      async     north  core reset, active low
``pclk``           in   1                north  APB clock, 20 ns, asynchronous to ``clk``
``presetn``        in   1      async     north  APB reset, active low
``test_mode``      in   1      static    north  1 in scan modes, where it bypasses both reset synchronizers, 0 in function
``scan_en``        in   1                north  scan shift enable and clock-gate test enable, 0 in function
``scan_in``        in   9                north  scan chain inputs, stitched in the layout and unused in the RTL
``scan_out``       out  9                north  scan chain outputs, gated with ``scan_en``, 0 in function mode
``smp_in_data``    in   192    ``clk``   west   receive samples
``smp_in_valid``   in   1      ``clk``   west   sample transfer
``smp_out_data``   out  192    ``clk``   east   receive samples, two cycles later
``smp_out_valid``  out  1      ``clk``   east   sample transfer, two cycles later
``srf_data``       in   32     ``clk``   east   surface point, x in [31:16], z in [15:0]
``srf_valid``      in   1      ``clk``   east   surface point offered
``srf_last``       in   1      ``clk``   east   last point of a surface
``srf_ready``      out  1      ``clk``   east   surface point accepted when ``srf_valid`` is 1
``pul_data``       out  32     ``clk``   south  law word (Section 3.1)
``pul_valid``      out  1      ``clk``   south  law word offered
``pul_ready``      in   1      ``clk``   south  law word accepted when ``pul_valid`` is 1
``shot_trigger``   in   1      ``clk``   north  every cycle at 1 is one trigger
``law_ready``      out  1      ``clk``   north  a law waits and the drain is idle
``apb_psel``       in   1      ``pclk``  north  APB select
``apb_penable``    in   1      ``pclk``  north  APB enable
``apb_pwrite``     in   1      ``pclk``  north  APB write
``apb_paddr``      in   12     ``pclk``  north  byte address, bits [1:0] ignored
``apb_pprot``      in   3      ``pclk``  north  not used
``apb_pstrb``      in   4      ``pclk``  north  byte write strobes
``apb_pwdata``     in   32     ``pclk``  north  write data
``apb_prdata``     out  32     ``pclk``  north  read data
``apb_pready``     out  1      ``pclk``  north  access complete
``apb_pslverr``    out  1      ``pclk``  north  access refused, valid with ``apb_pready``
=================  ===  =====  ========  =====  ==========================================================================

The surface and law streams follow the usual valid and ready rule. A transfer
takes place in a cycle in which both are 1. Functional behaviour is specified
with ``test_mode`` and ``scan_en`` at 0.


2 Surface stream
================

``srf_ready`` is 1 while the core is out of reset and no frame runs
(``STATUS.busy`` = 0). It is driven from a register. A point is accepted in a
cycle with ``srf_valid`` and ``srf_ready`` both 1, and ``srf_data`` and
``srf_last`` are taken with it. The coordinates are 16-bit two's complement at
1/64 mm.

The first point accepted after a core reset, or after a point with
``srf_last``, starts a new surface. It clears the stored count, clears
``STATUS.srf_valid`` and sets ``STATUS.srf_loading``. Each accepted point is
stored at the index given by the count, and the count then increments, up to
256. A point accepted while the count is 256 is dropped and sets the sticky
``STATUS.srf_overflow``. The point with ``srf_last`` ends the surface, even
when it is dropped. It clears ``srf_loading`` and sets ``srf_valid``. A
surface may hold a single point.

A focal frame needs a complete surface (``srf_valid`` = 1,
``srf_loading`` = 0). The stored surface serves every focal frame until the
first point of the next surface is accepted.


3 Law stream and shot control
=============================

3.1 Law word
------------

Every shot sends 64 words for elements 0 to 63 in order. The word layout is
given below.

=======  ========  ==================================================
Bits     Field     Function
=======  ========  ==================================================
[15:0]   delay     transmit delay in ns
[21:16]  element   element index e
[22]     polarity  1 inverts the pulse
[23]     enable    1 fires the element
[24]     last      1 on element 63 only
[30:25]  shot      shot index k (release 1.3; 0 in releases 1.0 to 1.2)
[31]               0
=======  ========  ==================================================

The fields of element e in shot k of a law depend on the mode recorded in the
law's bank, as listed below. The delays are defined bit-exactly in the TXSEQ
Specification, Section 3.

===========  =======  ==============  =======================  ==================
Mode         Shots k  delay           polarity                 enable
===========  =======  ==============  =======================  ==================
focal        0        focal delay     0                        1
Hadamard     0 to 63  Hadamard delay  popcount(k AND e) mod 2  1
full-matrix  0 to 63  0               0                        1 if e = k, else 0
===========  =======  ==============  =======================  ==================

An element whose bit is 1 in its law's element mask (Section 6.3) has
enable = 0 in every shot of the law, whatever the mode. Its delay, element,
polarity and last fields are those that it has without the mask, so a shot
still sends all 64 words. The law's maximum (focal) and minimum (Hadamard)
are taken over all 64 elements, masked ones included, so the elements that
fire keep their relative delays.

From release 1.3 every word carries the index k of its shot in the shot
field, the same k that sets its polarity and enable in the table above: 0 in
every word of a focal law and 0 to 63 in the shots of a Hadamard or
full-matrix law, masked elements included. All 64 words of a shot carry the
same k, however long the pulser holds ``pul_ready`` low, and k returns to 0
with the first shot of the next law and after a core reset. The pulser can
therefore check that the shots of a law arrive as 0, 1, 2 and so on with none
lost or repeated.

A focal frame sends its laws in the order of its focal points, columns outer
and rows inner. A Hadamard frame sends 64 shots for each focal point in the
same order, and a full-matrix frame sends its 64 shots once.

3.2 Triggers and shots
----------------------

``law_ready`` is 1 while a complete law waits in the law buffer and the drain
is idle. It is driven from a register. A trigger is any cycle with
``shot_trigger`` = 1. A trigger in a cycle with ``law_ready`` = 1 starts one
shot of the oldest complete law, and ``law_ready`` is 0 from the next cycle
until the shot's last word has been accepted. ``STATUS.drain_busy`` is 1 over
the same span.

A shot sends its 64 words as the pulser accepts them. Once ``pul_valid`` is 1
it stays 1, with ``pul_data`` unchanged, until the word is accepted. Between
accepted words ``pul_valid`` may fall for some cycles while the law buffer
serves its writer. A shot is never cut short, except by a core reset. The
delay from the trigger to the first word is not specified.

A trigger in a cycle with ``law_ready`` = 0 is ignored and sets the sticky
``STATUS.trigger_error``. A ``shot_trigger`` held at 1 for several cycles is
several triggers, of which at most the first is taken. A law's bank is free
once the last word of its last shot has been read from the law buffer, which
can be before the pulser has accepted the shot's last words. While both banks
hold laws not yet sent the frame waits, so a frame advances only as shots are
triggered.


4 APB access
============

The register file is an APB4 slave on ``pclk``. An access is carried to the
``clk`` domain by a four-phase handshake and is completed by ``apb_pready`` = 1
for one ``pclk`` cycle, with ``apb_prdata`` and ``apb_pslverr``. An isolated
access takes 6 ``pclk`` cycles from the start of its setup phase, 4 of them
wait states. An access that follows the previous one within two cycles can be
held for up to 2 more while the handshake returns to idle. The block inserts
no other wait states. Outside the completing cycle ``apb_pready`` is 0.

The bridge raises its request on the ``pclk`` edge that ends the setup phase.
The request passes two synchronizer stages in ``clk``, and the core copies the
access in the next cycle and performs it in the one after. The acknowledge
therefore rises 3 to 4 ``clk`` cycles (21.4 to 28.6 ns) after the request and
is always sampled by the second ``pclk`` edge after it. Two synchronizer
stages and the ``apb_pready`` register add three edges, and the access
completes 5 edges after the request rises, whatever the phase of ``pclk``
against ``clk`` and whether a frame runs or not. The acknowledge falls at
most 3 ``clk`` cycles after the request drops with ``apb_pready``, and the
bridge can take the next access by the third edge after the completing one
at the latest. After ``presetn`` rises it takes none before the fifth edge
(Section 8.3). An access that the core-in-reset flag refuses completes on the
first edge on which the bridge may answer (Section 8.1).

The measured access times are listed below, in ``pclk`` cycles from the start
of the setup phase to the completing cycle inclusive, with the wait states in
parentheses. They were taken over every phase relation of the two clocks in
bench run ``+test=apb`` (core running, idle and during a Hadamard frame) and
bench run ``+test=reset_traffic`` (reset cases). The bound follows from the
rules above and is asserted on every access of every bench run. An access
refused in core reset must take 2 cycles and return ``apb_pslverr``.

=====================================================  ===============  ===============  =====
Case                                                   Read             Write            Bound
=====================================================  ===============  ===============  =====
Core running, two or more idle cycles before setup     6 (4)            6 (4)            6
Core running, one idle cycle before setup              6 to 7 (4 to 5)  6 to 7 (4 to 5)  7
Core running, setup right after the completing cycle   7 to 8 (5 to 6)  7 to 8 (5 to 6)  8
Core in reset, flag set                                2 (0)            2 (0)            2
First access after ``rst_n`` rises                     2 to 6 (0 to 4)  2 to 6 (0 to 4)  6
First access after ``presetn`` rises                   6 to 9 (4 to 7)  6 to 9 (4 to 7)  9
First access after both resets                         6 to 9 (4 to 7)  6 to 9 (4 to 7)  9
=====================================================  ===============  ===============  =====

After ``rst_n`` rises, an access whose setup phase starts in the first
``pclk`` cycle is refused in 2 cycles, because the flag is still set, and one
starting a cycle later is performed in 6. After ``presetn`` rises, an access
starting in the first cycle takes 9 cycles and one cycle less for each cycle
it starts later. After both resets the later release decides.

``apb_pslverr`` = 1 means that the access had no effect. The cases that set
it are listed below.

================================================================  ======================  =========
Case                                                              Access                  Read data
================================================================  ======================  =========
Unmapped address (0x048 to 0xFFC, release 1.6 0x068 to 0xFFC)     read and write          0
Unmapped address in release 1.7 (0x078 to 0xFFC)                  read and write          0
Write to ``CAP`` or ``LOAD_CYCLES``                               write
Write to ``BIST_STATUS`` or ``BIST_RESULT0`` to ``BIST_RESULT5``  write
Write to ``BIST_RESULT6`` to ``BIST_RESULT9`` (release 1.7)       write
Frame start refused (Section 6.2)                                 write to ``CTRL``
Self-test start refused (Section 6.4)                             write to ``BIST_CTRL``
Configuration register while ``STATUS.busy`` = 1                  write
``MODE`` written with 3                                           write
Core in reset (Section 8.1)                                       read and write          0
================================================================  ======================  =========

On a write, ``apb_pstrb`` selects the bytes that are written. Bytes beyond a
field are ignored. On a read, ``apb_pstrb`` is ignored. ``apb_paddr[1:0]``
and ``apb_pprot`` are ignored.


5 Sample bus
============

The sample bus passes through two ``clk`` stages and has no back-pressure.
``smp_out_valid`` in cycle t equals ``smp_in_valid`` in cycle t - 2.
``smp_out_data`` changes only when a valid transfer reaches the output, and
then equals the data of that transfer as it entered two cycles earlier. While
``smp_out_valid`` is 0 the data holds its last value. Data presented with
``smp_in_valid`` = 0 never reaches the output. Back-to-back and gapped
transfers pass alike, and none is lost except at a core reset (Section 8.2).


6 Registers
===========

6.1 Register map
----------------

The registers are in the ``clk`` domain and are listed below. The access
types are RO (read only, a write is refused), WO (write only, reads return
0), W1C (a 1 written clears the bit) and cfg (read and write, writes refused
while a frame runs). Reads return the stored bits with unused bits at 0, and
24-bit fields are not sign-extended.

=======  ================  =======  ===========  ===========================================
Address  Name              Access   Reset        Function
=======  ================  =======  ===========  ===========================================
0x000    ``CAP``           RO       0x0310_4002  capability (0x0210_4002 in releases 1.1 and 1.2)
0x004    ``CTRL``          WO                    frame start
0x008    ``STATUS``        RO, W1C  0x0000_0000  frame, law, surface and error status
0x00C    ``LOAD_CYCLES``   RO       0x0000_0000  longest column load of the last focal frame
0x010    ``MODE``          cfg      0x0000_0000  frame mode
0x014    ``ELEM_X0``       cfg      0x0000_0000  x of element 0
0x018    ``ELEM_Z0``       cfg      0x0000_0000  z of element 0
0x01C    ``ELEM_DX``       cfg      0x0000_0000  x step from element to element
0x020    ``ELEM_DZ``       cfg      0x0000_0000  z step from element to element
0x024    ``FOC_X0``        cfg      0x0000_0000  x of focal column 0
0x028    ``FOC_Z0``        cfg      0x0000_0000  z of focal row 0
0x02C    ``FOC_DX``        cfg      0x0000_0000  x step from column to column
0x030    ``FOC_DZ``        cfg      0x0000_0000  z step from row to row
0x034    ``FOC_N``         cfg      0x0000_0000  focal grid size
0x038    ``SLOWNESS``      cfg      0x0000_0000  couplant and part slowness
0x03C    ``WINDOW``        cfg      0x0000_0000  candidate window
0x040    ``ELEM_MASK_LO``  cfg      0x0000_0000  element mask, elements 0 to 31
0x044    ``ELEM_MASK_HI``  cfg      0x0000_0000  element mask, elements 32 to 63
0x048    ``BIST_CTRL``     WO                    self-test start (release 1.6)
0x04C    ``BIST_STATUS``   RO       0x0000_0000  self-test status (release 1.6)
0x050    ``BIST_RESULT0``  RO       0x0000_0000  self-test result of strip 0 (release 1.6)
0x054    ``BIST_RESULT1``  RO       0x0000_0000  self-test result of strip 1 (release 1.6)
0x058    ``BIST_RESULT2``  RO       0x0000_0000  self-test result of strip 2 (release 1.6)
0x05C    ``BIST_RESULT3``  RO       0x0000_0000  self-test result of strip 3 (release 1.6)
0x060    ``BIST_RESULT4``  RO       0x0000_0000  self-test result of the surface store (release 1.6)
0x064    ``BIST_RESULT5``  RO       0x0000_0000  self-test result of the law buffer (release 1.6)
0x068    ``BIST_RESULT6``  RO       0x0000_0000  self-test result of bank 1, strip 0 (release 1.7)
0x06C    ``BIST_RESULT7``  RO       0x0000_0000  self-test result of bank 1, strip 1 (release 1.7)
0x070    ``BIST_RESULT8``  RO       0x0000_0000  self-test result of bank 1, strip 2 (release 1.7)
0x074    ``BIST_RESULT9``  RO       0x0000_0000  self-test result of bank 1, strip 3 (release 1.7)
=======  ================  =======  ===========  ===========================================

In release 1.6 ``CAP`` reads 0x0410_4002. In release 1.7 it reads
0x0510_4012 at two engines, ``BIST_RESULT0`` to ``BIST_RESULT3`` report
the strips of bank 0, and the addresses from 0x078 to 0xFFC are unmapped.

6.2 Fields
----------

The fields of each register are given below. Bits not listed read 0 and are
ignored on a write.

=========================  =======  =============  ======================================================
Register                   Bits     Field          Function
=========================  =======  =============  ======================================================
``CAP``                    [3:0]    engines        ``COUPLANT_ENGINES``, 2 (the parameter accepts 1 to 3)
                           [4]      banked         1 in release 1.7, whose table has two banks, 0 before
                           [15:8]   elements       64
                           [23:16]  lanes          16
                           [31:24]  version        0x03 (0x05 in release 1.7, 0x04 in release 1.6, 0x02 in releases 1.1 and 1.2, 0x01 in release 1.0)
``CTRL``                   [0]      start          1 with ``apb_pstrb[0]`` requests a frame start
``STATUS``                 [0]      busy           a frame runs
                           [1]      law_ready      the ``law_ready`` port
                           [2]      drain_busy     a shot is being sent
                           [3]      srf_valid      a complete surface is stored
                           [4]      srf_loading    a surface has begun and its last point is not yet in
                           [5]      trigger_error  sticky, a trigger was ignored, W1C
                           [6]      srf_overflow   sticky, a surface point was dropped, W1C
                           [24:16]  srf_count      points stored, 0 to 256
``LOAD_CYCLES``            [15:0]   cycles         longest column load of the current or last focal frame
``MODE``                   [1:0]    mode           0 focal, 1 full-matrix, 2 Hadamard
``ELEM_X0`` to ``FOC_DZ``  [23:0]   position       two's complement, 1/16384 mm
``FOC_N``                  [7:0]    columns        ``FOC_NX`` - 1
                           [15:8]   rows           ``FOC_NZ`` - 1
``SLOWNESS``               [15:0]   couplant       unsigned, 6 fraction bits, ns/mm
                           [31:16]  part           unsigned, 6 fraction bits, ns/mm
``WINDOW``                 [15:0]   ``WIN_BASE``   two's complement, surface points
                           [31:16]  ``WIN_STEP``   two's complement, 8 fraction bits, points per column
``ELEM_MASK_LO``           [31:0]   mask           bit i = 1 masks element i
``ELEM_MASK_HI``           [31:0]   mask           bit i = 1 masks element 32 + i
``BIST_CTRL``              [0]      start          1 with ``apb_pstrb[0]`` requests a self-test start
``BIST_STATUS``            [0]      running        a self-test runs
                           [1]      done           a self-test has ended since the last start or core reset
                           [2]      fail           done, and at least one macro failed
                           [13:8]   macro_fail     bit m: ``BIST_RESULTm.fail``, m = 0 to 5
                           [17:8]   macro_fail     release 1.7, bit m: ``BIST_RESULTm.fail``, m = 0 to 9
``BIST_RESULTm``           [7:0]    address        address of the first failing read of macro m
                           [21:16]  bit            lowest failing bit of that read
                           [27:24]  element        March element of that read, 0 to 12
                           [28]     port           release 1.7, for m = 4 the surface store's port of that read
                                                   (0 for A, 1 for B), 0 for the other macros
                           [31]     fail           the macro failed
=========================  =======  =============  ======================================================

A write to ``CTRL`` with ``apb_pwdata[0]`` = 1 and ``apb_pstrb[0]`` = 1
requests a frame start. The start is accepted when no frame runs and, in
focal mode, a complete surface is stored, no surface is loading and no
surface point is accepted in the same cycle. Otherwise the write is refused
with ``apb_pslverr``. Any other write to ``CTRL`` does nothing and is not an
error. ``STATUS.busy`` rises in the cycle after an accepted start and falls
when the last law of the frame has been written into the law buffer. In
full-matrix mode, with a bank free at the start, busy is 1 for 7 cycles.

A write to ``STATUS`` with ``apb_pstrb[0]`` = 1 clears bit 5 or 6 where the
written bit is 1. It is allowed at any time, even while a frame runs, and is
never an error. ``LOAD_CYCLES`` counts the ``clk`` cycles from the first
couplant-engine issue of a column to its last table write, inclusive, and
holds the largest count of the frame. It is cleared when a focal frame
starts. It is updated as each column load ends, so it reads 0 until the
frame's first load has ended. Hadamard and full-matrix frames load no table
and leave it unchanged.

A write to ``MODE`` with ``apb_pstrb[0]`` = 1 and ``apb_pwdata[1:0]`` = 3 is
refused. A configuration write takes effect at the next frame start, since no
configuration write is accepted while a frame runs.

6.3 Element mask
----------------

``ELEM_MASK_LO`` and ``ELEM_MASK_HI`` stop a dead or shorted element from
firing (Section 3.1). Both are cfg registers, so a write while
``STATUS.busy`` = 1 is refused with ``apb_pslverr`` and has no effect, and
``apb_pstrb`` selects the bytes that are written.

Every shot of a law is sent with the mask that stood when the law's frame
started. The law buffer copies both registers into a law's bank when the
bank is opened for the law, and since no mask write is accepted while the
frame runs, every law of the frame gets the mask of its frame start. A
Hadamard law keeps one mask over all its 64 shots. Laws can still wait in the
law buffer, and a shot can still be sent, after ``STATUS.busy`` falls. A mask
written then applies to the next frame only.

A law whose frame started with both registers at 0 is sent bit-exactly as in
release 1.0. A law still buffered from an earlier frame keeps its own mask,
even after both registers have been written with 0.

A core reset clears both registers, like every other register, so the mask
must be written again after a core reset and before the next frame start.
Until then every element fires.


6.4 Memory self-test
--------------------

Release 1.6 tests its six SRAMs when ``BIST_CTRL.start`` is written (TXSEQ
Specification, Section 16), and release 1.7 its ten (TXSEQ Specification,
Section 17.8). The macros are numbered as below, and macro m reports in
``BIST_RESULTm``. Macros 6 to 9 exist in release 1.7 only, where macros 0
to 3 are the strips of bank 0.

=====  ====================  ============  ================
Macro  Unit                  Words x bits  Bits tested
=====  ====================  ============  ================
0      table strip 0         256 x 64      63 to 0
1      table strip 1         256 x 64      63 to 0
2      table strip 2         256 x 64      63 to 0
3      table strip 3         256 x 64      63 to 0
4      surface store         256 x 32      31 to 0
5      law buffer            256 x 32      16 to 0
6      bank 1, strip 0       256 x 64      63 to 0
7      bank 1, strip 1       256 x 64      63 to 0
8      bank 1, strip 2       256 x 64      63 to 0
9      bank 1, strip 3       256 x 64      63 to 0
=====  ====================  ============  ================

A write to ``BIST_CTRL`` with ``apb_pwdata[0]`` = 1 and ``apb_pstrb[0]`` =
1 requests a start. The start is accepted when no frame runs, no surface
is loading, no surface point is accepted in the same cycle, ``law_ready``
is 0, no shot is being sent, the frame's last law has been closed in the
law buffer (in the cycle after ``STATUS.busy`` falls it has not), no
self-test runs and ``test_mode`` is 0.
Otherwise the write is refused with ``apb_pslverr`` and has no effect. Any
other write to ``BIST_CTRL`` does nothing and is not an error, and a read
returns 0. An accepted start clears ``BIST_STATUS.done``,
``BIST_STATUS.fail`` and every result.

``BIST_STATUS.running`` is 1 from the cycle after the accepted start to the
cycle in which ``done`` rises, at most 8,192 ``clk`` cycles after the start.
While it is 1, ``srf_ready`` is 0, a trigger is ignored and sets
``STATUS.trigger_error``, and a write of ``CTRL.start`` is refused.
Configuration writes and the sample bus are not affected. The stored
surface is discarded when the start is accepted: ``STATUS.srf_valid`` and
``STATUS.srf_count`` read 0 from the next cycle, and after the test a
focal start is refused until a new surface has been stored. Hadamard and
full-matrix frames can start as soon as the test has ended.

Each result holds the macro's first failing read, which is the earliest
one, with its address, the lowest bit in which it differs from the
expected word, and its element (TXSEQ Specification, Section 16.2). A
macro that passed reads 0. The results hold until the next accepted start
or core reset. In release 1.7 the surface store is tested through both of
its ports, its first failing read is taken over both, and
``BIST_RESULT4.port`` gives the port of that read.

A core reset during the test ends it, and every self-test register reads
its reset value. With ``test_mode`` = 1 a start is refused and a running
test ends, with ``running`` at 0 and ``done`` at 0.


7 Concurrent requests
=====================

The outcome wherever two requests meet on one address or resource is given
below. Where the order is free, both outcomes are allowed and the port or
register shows which one occurred.

==================================================  ==================================================================
Requests                                            Outcome
==================================================  ==================================================================
Configuration write while a frame runs              refused with ``apb_pslverr``, no effect. Reads of every register
                                                    are allowed.
Configuration write near the end of a frame         order free. The write is accepted if ``STATUS.busy`` is 0 in the
                                                    core cycle that performs it, and refused otherwise.
``CTRL`` start while a frame runs                   refused with ``apb_pslverr``.
``STATUS`` clear and the flag's event in one cycle  the flag stays set. An ignored trigger or a dropped point is the
                                                    flag's event in the cycle after the ``clk`` edge that samples it.
Surface stream while a frame runs                   ``srf_ready`` is 0 from the cycle after the accepted start until
                                                    ``STATUS.busy`` falls. The point waits and nothing is lost.
Focal start during a surface transfer               refused with ``apb_pslverr`` in every cycle from the acceptance
                                                    of the surface's first point to the acceptance of its ``srf_last``
                                                    point, both included.
First point and focal start in one cycle            the point is accepted and the start refused.
Hadamard or full-matrix start during a transfer     the start is accepted. The transfer pauses while the frame runs
                                                    and then resumes, and the surface completes as usual.
Trigger while ``law_ready`` = 0                     ignored, ``STATUS.trigger_error`` set. A running shot continues
                                                    whole.
Law writer and drain on the law buffer              the writer has priority. The drain may pause between words, but
                                                    ``pul_valid`` holds once raised and the shot is never cut short.
``MODE`` change while a law is buffered             the law is sent in the mode recorded in its bank.
Start while the last frame's laws are buffered      accepted. The new laws follow the buffered ones.
New surface while laws are buffered                 the buffered laws are unchanged.
Mask write while laws are buffered or a shot is     accepted when ``STATUS.busy`` is 0. The buffered laws and the
sent                                                shot keep the mask of their own frame, and the new mask applies
                                                    from the next frame start.
Trigger between the writes of ``ELEM_MASK_LO`` and  the shot is sent with its law's mask, which neither write
``ELEM_MASK_HI``                                    changes. A frame started between the two writes takes the new
                                                    low and the old high half, so both are written before the start.
==================================================  ==================================================================

The APB has one master, so two register accesses never overlap. Each access
is performed in one core cycle, and its outcome follows the state of that
cycle.


8 Resets
========

8.1 Entry and exit
------------------

Each reset asserts asynchronously and is released through a two-stage
synchronizer. The core leaves reset on the second ``clk`` edge after
``rst_n`` rises, or the third if ``rst_n`` rises close to an edge. Inputs
sampled on the ``clk`` edge on which the core leaves reset are ignored, so a
sample transfer there is lost and a trigger there sets no flag. The bridge
leaves reset on the second or third ``pclk`` edge after ``presetn`` rises.
Each reset must stay low for at least 80 ns with both clocks running (TXSEQ
Specification, Section 7.2).

The bridge learns of a core reset through a core-in-reset flag, synchronized
into ``pclk`` over two stages. The flag is set within 3 ``pclk`` edges after
``rst_n`` falls and clears within 3 ``pclk`` edges after the core leaves
reset, about 100 ns after ``rst_n`` rises at most. An access begun while the
flag is set completes in the first cycle of its access phase with
``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. It takes 2 ``pclk``
cycles including its setup phase, with no wait state (bench run
``+test=reset_traffic``). An access already waiting for the core when the
flag sets completes in the next ``pclk`` cycle with the same response.

8.2 Core reset alone
--------------------

A core reset alone has the outcome below at each interface.

===================  =============================  ======================  ============================================================
Interface            Lost                           During reset            After reset
===================  =============================  ======================  ============================================================
Sample bus           transfers inside the pipe and  ``smp_out_valid`` = 0,  a transfer sampled on the first ``clk`` edge after the
                     those presented during reset   ``smp_out_data`` holds  core leaves reset, or later, passes in two cycles
Surface stream       the stored surface and any     ``srf_ready`` = 0       ``srf_ready`` rises on the first ``clk`` edge after the core
                     partial surface                                        leaves reset. The next point starts a new surface, so a
                                                                            source cut off in mid-surface must send it again.
Law stream, trigger  buffered laws and the shot in  ``pul_valid`` = 0,      both stay 0 until a new frame writes a law. A trigger
                     progress, which ends without   ``law_ready`` = 0,      while ``law_ready`` = 0 sets ``STATUS.trigger_error``.
                     its last word                  triggers ignored
APB                  every register value and the   accesses refused        registers at their reset values. Accesses complete
                     frame in progress              (Section 8.1)           normally once the flag clears. An access begun while it
                                                                            clears is either refused or performed, and the order is
                                                                            free.
===================  =============================  ======================  ============================================================

8.3 APB reset alone
-------------------

An APB reset alone returns the bridge to idle and has no effect on the core.
The frame, the surface stream, the law stream and the sample bus continue
without a break, and every register keeps its value.

An access in progress when ``presetn`` falls gets no response. If its request
had already reached the core, the core completes it. A write is then
performed in full on the addressed register or not at all, and no other
register changes. ``apb_pready`` is 0 while the bridge is in reset. An access
started in the first cycle after ``presetn`` rises is held in its access
phase until the bridge leaves reset and then completes normally.

8.4 Both resets
---------------

When both resets are asserted, each side behaves as in Sections 8.2 and 8.3.
While the APB reset holds the flag's synchronizer, the flag reads as set, so
after both resets end the bridge refuses accesses until the core's release
has passed through it.


9 Changes since release 1.0
===========================

Release 1.1 adds the element mask and changes nothing else at the ports. The
differences are listed below.

==================================  ============================================================
Item                                Release 1.1
==================================  ============================================================
``ELEM_MASK_LO``, ``ELEM_MASK_HI``  new cfg registers at 0x040 and 0x044 (Section 6.3)
Unmapped addresses                  0x048 to 0xFFC, where they were 0x040 to 0xFFC
``CAP.version``                     0x02, where it was 0x01
Law word enable                     0 for an element masked in the law's mask (Section 3.1)
==================================  ============================================================

Every other register, port and access time is that of release 1.0. The port
timing of the release 1.1 layout is given in the TXSEQ Integration Notes.

10 Changes in release 1.3
=========================

Release 1.3 adds the shot index to the law word and changes nothing else at
the ports. It is made in metal on the release 1.2 layout, so its timing is
that of the 160 MHz grade. The differences from releases 1.1 and 1.2 are
listed below.

==================  ===============================================================
Item                Release 1.3
==================  ===============================================================
Law word [30:25]    shot index k of the word's shot (Section 3.1), where it was 0
``CAP.version``     0x03, so ``CAP`` reads 0x0310_4002
==================  ===============================================================

Every other field of the law word, the word order and timing, ``pul_valid``,
``law_ready``, ``trigger_error``, every other register, the law rate and the
sample bus are those of releases 1.1 and 1.2, cycle for cycle.


11 Changes in release 1.6
=========================

Release 1.6 adds the memory self-test (Section 6.4) and changes nothing
else at the ports. The differences from release 1.5 are listed below.

===================================  ===============================================================
Item                                 Release 1.6
===================================  ===============================================================
``BIST_CTRL`` to ``BIST_RESULT5``    new registers at 0x048 to 0x064
Unmapped addresses                   0x068 to 0xFFC, where they were 0x048 to 0xFFC
``CAP.version``                      0x04, so ``CAP`` reads 0x0410_4002
===================================  ===============================================================

With the self-test registers never accessed and the version byte of
``CAP`` masked, every port, every access time and the law rate are those
of release 1.5, cycle for cycle.


12 Changes in release 1.7
=========================

Release 1.7 doubles the couplant table into two banks and makes the
surface store a two-port memory, so that a focal frame loads the next
column while it computes the laws of the present one (TXSEQ Specification,
Section 17). The differences from release 1.6 are listed below, where L
is ``LOAD_CYCLES`` and R the rows of a focal frame.

=====================================  =====================================================================
Item                                   Release 1.7
=====================================  =====================================================================
Law timing at a column boundary        the first law of a column is ready max(320, L - 320 (R - 1)) cycles
                                       after the last law of the column before, where it was L + 240
``CAP``                                version 0x05 and bit 4 ``banked`` at 1, so ``CAP`` reads 0x0510_4012
                                       at two engines
``BIST_STATUS.macro_fail``             bits [17:8] for ten macros, where it was [13:8] for six
``BIST_RESULT6`` to ``BIST_RESULT9``   new registers at 0x068 to 0x074, the strips of bank 1
``BIST_RESULTm.port``                  bit 28, the port of the surface store's first failing read
Unmapped addresses                     0x078 to 0xFFC, where they were 0x068 to 0xFFC
Scan shift                             no SRAM is written or read while ``scan_en`` is 1, where a shift
                                       could write the macros
``srf_ready`` at a frame's end         1 from the first cycle with ``STATUS.busy`` at 0, where it rose a cycle
                                       later. A first point offered in that cycle is accepted and a focal
                                       start there is refused.
=====================================  =====================================================================

The boundary timing holds while the law buffer has room. The law values
and words, the first law of a frame, the law period of 320 cycles within a
column, ``LOAD_CYCLES``, the timing of Hadamard and full-matrix frames,
the ports, every access time and every other register are those of
release 1.6. A focal frame of several columns ends sooner, so
``STATUS.busy`` falls earlier and a register polled through a frame
returns its values at other points of the frame.
