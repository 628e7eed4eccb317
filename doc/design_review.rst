=====================
TXSEQ Design Review
=====================


1 Findings
==========

The architecture of TXSEQ was worked through in concrete cases, step by step,
to find faults that could be shown with a failing case. The first round
covered the plan before design work began (items R1 to R8). The second
covered the revised plan, with its finer number formats and its new load
schedule (items S1 to S4). Every fix listed below is part of the TXSEQ Specification and the
TXSEQ Interface Specification.

The findings are listed below with their severity, the fix and the test or
run that covers each one.

====  ================================================================  ========  =======================================================  =================================
Item  Failing case                                                      Severity  Fix or reason for none                                   Covered by
====  ================================================================  ========  =======================================================  =================================
R1    With four strips and ``COUPLANT_ENGINES`` = 3, fixed              serious   The engines rotate over the strips, so at most one       engine-count runs
      strip ownership gives one engine two strips and                             write reaches a strip in a cycle. The rotation first
      2 x 16 x 64 = 2,048 writes. A column then takes about                       used 64-cycle slots, later replaced by phases of
      2,080 cycles against 4,100 / 3 = 1,367.                                     8 cycles (S4).
R2    A write to 0x010 has reached the core's second                    serious   The held registers have no reset and load only when a    bench runs ``+test=reset_sweep_core``,
      synchronizer stage when ``presetn`` falls 0.2 ns before                     request starts. The core copies them once, on the        ``+test=reset_sweep_apb`` and
      the core samples the held address. If the held                              synchronized request. The bridge answers with            ``+test=reset_traffic``
      registers are reset, their bits clear one by one and the                    ``apb_pslverr`` while the core-in-reset flag is set.
      core can write 0x000. In the mirror case a core reset clears the
      read data after the acknowledge has left, and a read
      returns 0 without ``apb_pslverr``.
R3    ``apb_pwdata[0]``, with 9.0 ns of input delay into a              serious   The APB inputs are captured in ``pclk`` registers, and   sign-off crossings and slack
      ``clk`` register under a 7.14 ns bound, arrives at about                    ``apb_prdata`` comes from a ``pclk`` register loaded on  checks
      9.3 ns against 6.8 ns required, a slack of about                            the synchronized acknowledge. Only register-to-register
      -2.5 ns. Read data to ``apb_prdata`` with 9.0 ns of                         paths cross.
      output delay starts at -1.86 ns.
R4    256 points are stored, ``WIN_BASE`` = 96, eight rows a            serious   ``srf_ready`` is 0 and configuration writes are refused  bench run ``+test=midframe``
      column. During row 0 a 40-point stream is accepted and                      with ``apb_pslverr`` while a frame runs. One frame uses
      the count becomes 40. Row 1 masks all 64 candidates,                        one surface and one configuration.
      and a flat law of zero delays goes out with no error.
R5    In Hadamard mode the drain of shot 5 is held by                   minor     ``law_ready`` is 1 only while a complete law waits and   bench run ``+test=trigger``
      ``pul_ready`` = 0 while the bank is still complete, so                      the drain is idle. A trigger while it is 0 is ignored
      ``law_ready`` is 1. A trigger 20 cycles into the drain is                   and sets ``STATUS.trigger_error``.
      lost without a flag or restarts the drain mid-law
      without ``last``.
R6    Valid 1 with data A is followed by valid 0 with data B.           minor     ``smp_out_valid`` equals ``smp_in_valid`` two cycles     the sample-bus monitor in every
      The rule that the output equals the input two cycles                        earlier, and ``smp_out_data`` changes only on a valid    bench run, and bench run
      earlier asks for B, while valid-enabled data registers                      transfer. Valid registers are reset and data registers   ``+test=reset_traffic``
      give A. Samples inside the pipe at a core reset were                        are not, and the loss at a core reset is stated.
      dropped with no rule stated.
R7    The data flow gave strip k lanes 4k to 4k + 3, while the          minor     Strip k feeds lanes 4k to 4k + 3. Strips 0 and 1 are     bench run ``+test=workload``
      floorplan put lanes 0 to 7 on T0 and T2. Wired from the                     placed at T0 and T2 (west half), strips 2 and 3 at T1    (bit-exact laws), floorplan
      floorplan, lane 5 would add candidate 41's couplant time                    and T3 (east half).                                      check in CI
      to row entry 37 in beat 2.
R8    With two engines the load is 2,048 writes plus about              minor     The engines start issuing during the previous column's   bench run ``+test=workload``
      30 cycles of engine latency, about 2,078 cycles against                     last compare, so the first table write follows the last  (``column_cycles``), engine-count
      the planned 2,050.                                                          table read. The first column of a frame still carries    runs
                                                                                  the latency, within the limit of 4,200 engine-cycles.
S1    An element pitch of 0.6 mm is 38.4 units of 1/64 mm.              serious   The geometry registers hold 24 bits at 1/16384 mm, and   bench run ``+test=workload``
      Held as 38 units with whole-unit steps, element 63 lies                     each position is rounded once to 1/256 mm after the      (0.6 mm pitch), and
      0.39 mm off, about 91 ns of path in water at a steering                     element or focal index has been applied.                 ``model/error_budget.py``
      angle of 20 degrees, against a budget of 12.5 ns.
S2    A focal start is accepted while a 200-point surface is            serious   A focal start is refused from the acceptance of a        bench run ``+test=focal`` 
      streaming in, 30 points after its first. The first                          surface's first point to the acceptance of its
      point has already invalidated the old surface, so the                       ``srf_last`` point. When a first point and a start meet
      frame works on 30 points with most candidates masked,                       in one cycle, the point is accepted and the start
      and its laws go out with no error.                                          refused.
S3    A focal law is still buffered when its frame ends.                serious   Each bank records the mode when it is opened, and the    bench run ``+test=midframe``
      ``MODE`` is then written to Hadamard and the trigger                        drain forms the delays from the bank's own maximum or
      comes. A drain that reads ``MODE`` would send the law                       minimum and mode.
      as 64 shots with Hadamard polarities and delays taken
      from the minimum.
S4    With three engines the 64 candidates need 22 slots of             serious   Time is cut into phases of 8 cycles, and in phase q      engine-count runs
      64 cycles, 1,408 cycles or 4,224 engine-cycles before                       engine i works queue (q + i) mod 4. A load takes 1,368
      any latency, over the limit of 4,200.                                       cycles, or 4,188 engine-cycles with a latency of
                                                                                  28 cycles.
====  ================================================================  ========  =======================================================  =================================


2 Coverage status
=================

Every bench run named above passes on the RTL in the sign-off command's bench
check (run 004, commit c36990b, and the CI run of the same revision). The
sample-bus monitor checks the two-cycle latency on every valid transfer in all
nine runs. The engine-count runs (``make engines``, commit 7249aea) build the
workload run with ``COUPLANT_ENGINES`` set to 1, 2 and 3 and gave a column load
of 4,113, 2,065 and 1,385 cycles (4,113, 4,130 and 4,155 engine-cycles) and a
law period of 320 cycles at each count. The crossings and slack checks of
run 004 passed in both modes. The floorplan check in CI holds each strip's
place and orientation. The error budget script gives 4.05 ns of delay error on
the workload against the 12.5 ns limit (TXSEQ Specification, Section 9.4).

Two checks inside the RTL back R1 and the row-file ordering: an assertion of
at most one write per strip per cycle, and an assertion that no row-file entry
is rewritten before element 63 has read it in the current compare. Both run
in every bench run and were seen to fail on a deliberately broken copy of the
RTL.
