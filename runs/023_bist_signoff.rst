.. ---------------------------------------------------------------------------
.. 023_bist_signoff.rst  Release 1.6 self-test layout and sign-off record
.. ---------------------------------------------------------------------------

========================================================
Run 023: release 1.6 self-test, layout and sign-off
========================================================

1. Run
======

Release 1.6 is release 1.4's patched RTL with the self-test patch
``eco/txseq_bist_rtl.patch`` and the bench patch ``eco/txseq_bist_tb.patch``
(``make bist-src``). It was synthesized at 7.14 ns (high effort) and laid
out by release 1.5's scripts in the column arrangement of the slot
(``make bist-gds``), then signed off with ``signoff/txseq_bist.toml``,
whose macro models plant the bench's faults (TXSEQ Specification, Section
16.7). A first whole sign-off failed three checks, each mended before the
record run, and the proof against release 1.4 found a fourth fault in the
RTL. The record run, ``signoff run signoff/txseq_bist.toml --record`` with
the kit's extra DRC rules, was made at commit acea1c3 and passed (36.7
minutes).

2. Faults found and mended
==========================

The first whole sign-off failed the checks below.

=============  ===================================================  ==========================================
Check          Cause                                                Fix
=============  ===================================================  ==========================================
gatesim        The surface store's and law buffer's faults were     The 32-bit model also takes an underscore
               not planted in the gate-level runs, which rename     before the unit's name (``u_u_law``).
               the escaped instance to ``u_u_law.u_sram.u_macro``
               (``BIST_STATUS`` 0x0f06 against 0x3f06).
electrical     ``port_buffers``: ``rst_n`` met the reset            The reset pins' nets are held from repair
               synchronizer with no buffer. Global placement's      once buffered (``PORT_BUFFERS_KEPT``,
               repair had renamed the port buffer a rebuffer,       release 1.6 only). Holding every input
               which the timing repair of detailed placement then   net blocked the scan stitch and the
               took out.                                            antenna diodes.
faults         ``start_in_drain`` removed only the start rule's     The fault drops both drain terms, and
               drain term, which the law buffer's idle term         the bench's trigger and midframe runs
               already covers, so nothing failed.                   catch it.
=============  ===================================================  ==========================================

The proof against release 1.4 then answered with a difference at the
strips' ``A_BM`` pins in its first frame. The self-test had widened the
lane register to eight bits without a reset, and its two halves could
power up different before a strip's first write, which release 1.4's
four-bit register cannot show. The strips now keep the four-bit register,
and a test write loads a separate odd-bit register and sets a split flag
that the reset and the next functional write clear (commit acea1c3). The
proof then ended without an answer, as release 1.4's did against release
1.3, and the lock-step run passed.

3. Results
==========

The record run's figures are compared with release 1.5's below.

=========================================  ==============  ==============
Figure                                     Release 1.5     Release 1.6
=========================================  ==============  ==============
Synthesized cells, flip-flops              32,124, 7,445   34,637, 7,787
Synthesized area with macros (um2)         1,072,493       1,110,760
Utilization, placed and routed             60.8%, 63.1%    63.1%, 65.2%
Nets past a strip row, at most             209             202
Gcell edges over at global route           1 (by 1)        1 (by 1)
Setup and hold at global route             +0.27, +0.10    +0.21, +0.10
Power at the workload, typical             37.21 mW        37.07 mW
Setup slack, slow corner                   +0.118 ns       +0.134 ns
Hold slack, fast corner                    +0.114 ns       +0.118 ns
Static drop at the workload                0.114%          0.109%
Tree buffers on ``clk``, levels            2,338, 13       2,465, 13
Hold buffers                               975             834
Register clock skew, port skew             0.221, 0.105    0.252, 0.131
Self-test cycles, start to done            -               6,406
=========================================  ==============  ==============

The self-test adds 2,513 cells and 38,266 um2 to the synthesized netlist
against the estimate of 2,800 cells and 45,000 um2 (TXSEQ Specification,
Section 16.6), and the routed utilization of 65.2% lies 0.8 points under
the band's top. The power table by unit (``make power-table``) gives the
self-test 0.034 mW at the workload, 0.027 mW of it in its clock gates.
Its own run, the fault-free test of the bench's mask_registers run from
the accepted start to the done bit (``signoff run
signoff/txseq_bist_selftest.toml --only power,ir``), draws 54.47 mW, 35.43
mW of it in the SRAMs, with a static drop of 0.110% against the 3% limit.

The worst paths of the record run's layout (``make worst-paths``) are
these::

   func slow_1p08V_125C setup: slack +0.134 ns, group clk
     from u_seq.focal_z[7]$_DFFE_PP_
     to   u_seq.u_part_engine.u_mag_z_gate.u_cell
     launch clock 2.331 ns, data 5.964 ns (cells 5.933 in 27 stages, wires 0.031), capture clock 1.616 ns
   func fast_1p32V_m40C hold: slack +0.118 ns, group clk
     from u_table.strip[2].din_q[6]$_DFF_P_
     to   u_table.strip[2].u_sram.u_macro

The worst setup path runs from the sequencer into the part engine's clock
gate, as in release 1.5 inside logic depth, and the worst hold end is a
strip's data pin, which the flow's 0.1 ns margin holds. Through the
self-test controller the worst setup slack is +2.035 ns at the slow
corner (``PATHS_THROUGH='u_mbist.*'``), from a lead position bit to the
law buffer collar's data register.

4. Checks beside the sign-off
=============================

On the record layout the own checks passed (scan shift through nine
chains of 963 and 962 flops on ``clk`` and 90 on ``pclk``, four-state after
reset on RTL, synthesized and final netlists, tree at 65.2%, clock-pin
slew within its bars with the worst pin at 165 ps slow, TopMetal2 clean,
every sample-bus bit within 1,008.2 to 1,209.4 um), as did the floorplan
check with level bist-column's figures, the strip crossings, ``make
bist-pins`` (the slot and release 1.0's order, and every pin shape equal
to release 1.5's), the engine runs (4,113, 2,065 and 1,385 column cycles),
the routed netlist's equivalence with its RTL, and the lock-step run
beside release 1.4 over its twelve bench runs (``make bist-lockstep``:
four accesses moved to 0x068, CAP words masked, no difference). The proof
of release 1.6's RTL against release 1.4's under the APB guard (``make
bist-rtl-equiv``) proved the netlist against its own RTL in 5.4 s and
ended without an answer after 1,280 s (exit 2), so it stays open with the
lock-step run standing in. Its planted fault was found (exit 1 at strip
0's ``A_ADDR[0]``).

In the record run 8 mutants of the self-test were drawn and all were
caught by the fault runs and the refusal cases. The survivors 20, 95, 97,
107 and 108 lie in the sequencer, as in earlier releases.

5. Not checked
==============

The Poppy runs from a random start (``make -f tools/sim.mk poppy-random
BIST=1``) end with BENCH PASS but exit 1, since three of the self-test's
assertions (``select_idle``, ``select_closed``, ``compare_isolated``) see
random register contents before the bench's first reset. The fault runs
find every planted fault in a solid element or the mask element, so a test
that skipped the checkerboard or ran element 3 upward would pass them,
and the element bits 2 and 3 of the surface store's and law buffer's
results are never 1 in the bench. A transition fault that cannot rise
behaves as a stuck-at 0 in the project's model, since the faulty cell
starts at 0.
