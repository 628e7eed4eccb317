.. ---------------------------------------------------------------------------
.. 006_outline_goal.rst  Whole sign-off with the outline goal
.. ---------------------------------------------------------------------------

=====================================================
Run 006: whole sign-off with the outline goal judged
=====================================================

1. Run
======

The specification's limits now hold the frozen die as a goal on
``die_area_um2`` (2,630,000 to 2,631,000 um2). After the locked limits were
copied in (commit 41d5953), the flow was rebuilt from synthesis and gave a
final DEF identical to that of run 005 (same checksum). ``signoff run
signoff/txseq.toml --out build/signoff/run006`` was then run in full on it.
It took 23 minutes and gave SIGNOFF PASS with 30 checks passed. Frozen,
rebuilt, levels and faults had nothing to judge.

The goal lines of the run were::

    PASS  goals        4 of 4 items passed, 0 s
          bench_law_cycles          320 (at most 360)
          column_load_engine_cycles 4130 (at most 4200)
          die_area_um2/min          2.6305e+06 (at least 2.63e+06)
          die_area_um2/max          2.6305e+06 (at most 2.631e+06)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS txseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die measures 1,911.84 x 1,375.92 um, that is 2,630,538.9 um2. Every
recorded figure lies within 2% of run 005, and every figure of section 2 of
run 005 is unchanged.

2. Worst paths
==============

``make worst-paths PATHS_LAYOUT=build/signoff/run006`` timed the run's layout
and parasitics again in OpenROAD, one mode and corner a session as sign-off
does, with the wire delays listed. Its slacks equal sign-off's. The worst
path of each kind is summarized below (times in ns).

=====  ======  =====  ======  ===============================================  =============================================
Mode   Corner  Check  Slack   Start point                                      End point
=====  ======  =====  ======  ===============================================  =============================================
func   slow    setup  +0.911  ``u_seq.couplant[1].point_z[0]``                ``u_seq.couplant[1].u_engine.mag_z[13]``
func   slow    hold   +0.207  ``u_table.strip[0].lane_q[3]``                   SRAM of strip 0 (``u_table.strip[0].u_sram``)
func   fast    setup  +2.226  ``pul_ready`` (input, 3.9 ns budget)             ``u_law.queue[2][4]``
func   fast    hold   +0.058  ``scan_in[0]`` (input, 0 ns)                     ``u_sample.mid_data[1]`` (scan input)
shift  slow    setup  +2.342  ``rst_n`` (7.14 ns bound)                        ``u_seq.couplant[0].u_engine.valid_line[6]``
shift  slow    hold   +0.207  ``u_table.strip[0].lane_q[3]``                   SRAM of strip 0
shift  fast    setup  +5.247  ``rst_n`` (7.14 ns bound)                        ``u_seq.couplant[0].u_engine.valid_line[6]``
shift  fast    hold   +0.058  ``scan_in[0]``                                   ``u_sample.mid_data[1]``
=====  ======  =====  ======  ===============================================  =============================================

The main stages of each path are listed below, as the summary printed them.

=====  ======  =====  =========================================================================================
Mode   Corner  Check  Stages
=====  ======  =====  =========================================================================================
func   slow    setup  launch clock 1.756, data 5.374 (cells 5.354 in 24 stages, wires 0.021), capture clock
                      1.537, uncertainty 0.210, reconvergence +0.061, setup time 0.488. Clock-to-Q 0.347, an
                      or2 0.277, a chain of 14 ``a21o_1`` carry cells of about 0.2 each, ``xnor2_1`` 0.528
func   slow    hold   launch clock 1.579, data 0.525 (flop 0.336, buffer 0.188), capture clock 0.988,
                      reconvergence -0.081, SRAM hold time 0.940
func   fast    setup  input at 4.661 (clock 0.761 + external 3.900), data 0.615 in 10 stages, capture clock
                      0.705, setup time 0.133
func   fast    hold   input at 0.689 (reference register clock 0.689 + external 0), data 0.071 (hold buffer
                      0.044, wires 0.026), capture clock 0.742, uncertainty 0.050, hold time -0.091
shift  slow    setup  rst_n through 17 buffers and a mux, 4.494, against the 7.14 bound less 0.304 recovery
shift  fast    hold   as in ``func``, since the scan input path is the same in both modes
=====  ======  =====  =========================================================================================

2.1 Slow-corner setup
---------------------

The setup slack of +0.911 ns is held by the couplant engine of lane pair 1
(``u_seq.couplant[1].u_engine``, a ``txseq_dist_engine``). The path starts
at the engine's z operand (``point_z``, the focal point or the next surface
point) and ends in the magnitude of the z difference (``mag_z``), through a subtract whose carry ripples through 14 ``a21o_1``
cells and a final ``xnor2_1`` that drives 42 fF. Of the 7.14 ns period, the
logic takes 5.354 ns (75%) and the wires 0.021 ns (0.3%), since the path is
placed within the engine. The clock takes 0.368 ns (5.2%): the launch
register sits behind the engine's operand clock gate and is clocked 0.219 ns
after the capture register, which sits behind the engine's own gate, with
0.210 ns of uncertainty less 0.061 ns of common-path credit. The setup time
takes 0.488 ns (6.8%) and 0.911 ns (12.8%) is left.

2.2 Fast-corner hold
--------------------

The smallest hold slack, +0.058 ns, is on ``scan_in[0]`` into the scan input
of ``u_sample.mid_data[1]``, the first flop of chain 0, in both modes. The
port's minimum input delay is 0 ns from the mean register clock arrival,
which the helper's reference register gives as 0.689 ns. The capture flop is
behind the sample pipe's clock gate and is clocked at 0.742 ns, 53 ps later.
With 0.050 ns of uncertainty and a hold time of -0.091 ns, the data must
arrive after 0.701 ns, and one ``buf_1`` (0.044 ns) and its wire (0.026 ns)
bring it to 0.759 ns.

The flow had repaired hold on this path to a 0.1 ns margin, but on
global-route estimates with nominal capacitance. The routed layout was not
repaired again on extracted wires, and sign-off's fast corner takes 0.88
times nominal capacitance, so 42 ps of the margin were lost. Run 007 repairs
on the extracted corners.

2.3 Correlation of this layout
------------------------------

The finish stage of this layout timed every corner with one nominal
extraction of the router's own. Read into the router's timer beside
sign-off's SPEF files, it gave the figures below (``func``).

=================  =====  ======  ========  ==========
Corner             Check  Flow    Sign-off  Difference
=================  =====  ======  ========  ==========
slow_1p08V_125C    setup  +0.956  +0.911    +45 ps
fast_1p32V_m40C    hold   +0.068  +0.058    +10 ps
=================  =====  ======  ========  ==========

The setup difference is over the 25 ps aim, and the flow read hold 10 ps
better than sign-off. Run 007 gives the change and its result.

3. Project checks
=================

``make -k own-checks`` and ``make engines`` passed on this layout, the clock
checks timed in the router and the engine-count runs in the four-state
simulator (``tools/README.rst``, section 4): utilization 0.4944, ``clk``
register skew 0.199 ns (slow) and 0.131 ns (typical), 4,113, 4,130 and 4,155
engine-cycles at one, two and three engines, and a law period of 320 cycles.

4. What was not checked
=======================

The kit's density rules were not run in this sign-off (the DRC check notes
it). The drop figure rests on assumed TopMetal2 straps every 120 um.
