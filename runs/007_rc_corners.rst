.. ---------------------------------------------------------------------------
.. 007_rc_corners.rst  Flow timing with sign-off's parasitic corners
.. ---------------------------------------------------------------------------

==========================================================
Run 007: flow timing with sign-off's parasitic corners
==========================================================

1. Cause
========

Up to run 006 the flow read one nominal extraction under the names of all
three corners, and its hold repair with a 0.1 ns margin ran on global-route
estimates alone. Sign-off extracts the routed DEF in OpenROAD with the kit's
rules and scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one (the ``C_UNIT`` of its SPEF files). The router's own extraction of the
run 006 layout also differed from sign-off's, with 3.3% more capacitance
(6.4% on clock nets) and a quarter of the via resistance
(``tools/README.rst``, section 5). The flow therefore read the slow-corner
setup slack 45 ps better than sign-off, and the scan-input hold path, which
the flow had padded to 0.1 ns, came out at +0.058 ns in sign-off.

2. Change
=========

The flow changes of commit 149dc39 are listed below. The RTL, the
constraints and the floorplan are unchanged.

- Global routing and its repairs estimate wires with capacitance 1.12 times
  the platform's values at the slow corner and 0.88 times at the fast one.
- After detailed routing, the DEF is extracted in OpenROAD with the kit's
  rules (``flow/extract.tcl``) and written as one SPEF a corner, scaled as
  sign-off scales it.
- The ECO stage is part of every build. It reads those files, repairs setup
  to a 0.05 ns margin and hold to a 0.1 ns margin in both modes, and routes
  the changed nets again. On this layout it resized 29 cells, added 30 hold
  buffers and routed 115 nets again, with no router marker.
- The final layout is extracted the same way, and the finish stage times it
  with those files and hands them to the views.

3. Run
======

The macro was rebuilt from synthesis at commit 1914b50 and ``signoff run
signoff/txseq.toml --record --out build/signoff/run007`` was run in full, from
a clean checkout of that commit. It took 24 minutes and gave SIGNOFF PASS with
29 checks passed, and record wrote the new reference figures to
``runs/signoff.csv``. ``make -k own-checks`` and ``make engines`` passed on
the same layout.

The verdict lines were::

    PASS  slack        39 of 39 items passed, 73 s
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

4. Correlation
==============

``python3 flow/correlation.py build/flow/logs/11_finish.log
build/signoff/run007/report.json`` compares the finish stage's worst slack of
each mode and corner with sign-off's. Every figure agrees within 8 ps,
against the aim of 25 ps.

=====  ================  =====  =======  ========  ==========
Mode   Corner            Check  Flow     Sign-off  Difference
=====  ================  =====  =======  ========  ==========
func   slow_1p08V_125C   setup  +0.859   +0.851    +8 ps
func   slow_1p08V_125C   hold   +0.241   +0.241    0 ps
func   typ_1p20V_25C     setup  +1.714   +1.708    +6 ps
func   typ_1p20V_25C     hold   +0.157   +0.156    +1 ps
func   fast_1p32V_m40C   setup  +2.170   +2.164    +6 ps
func   fast_1p32V_m40C   hold   +0.101   +0.101    0 ps
shift  slow_1p08V_125C   setup  +2.194   +2.195    -1 ps
shift  slow_1p08V_125C   hold   +0.241   +0.241    0 ps
shift  typ_1p20V_25C     setup  +4.099   +4.099    0 ps
shift  typ_1p20V_25C     hold   +0.157   +0.156    +1 ps
shift  fast_1p32V_m40C   setup  +5.194   +5.194    0 ps
shift  fast_1p32V_m40C   hold   +0.101   +0.101    0 ps
=====  ================  =====  =======  ========  ==========

The flow's 0.1 ns hold margin now appears in sign-off as +0.101 ns. The
script was seen to fail when the same finish log was compared with run 005's
report, whose layout is that of run 006 (largest difference 148 ps).

5. Figures before and after
===========================

The table compares run 006 with this run.

====================================================  ==========  ==========
Figure                                                Run 006     Run 007
====================================================  ==========  ==========
Setup slack, slow corner (ns)                         +0.911      +0.851
Hold slack, fast corner (ns)                          +0.058      +0.101
``clk`` latency, slow corner (ns)                     1.657       1.661
Clock skew (ns)                                       0.182       0.167
Port skew (ns)                                        0.075       0.073
Clock-pin slew, typical (ps)                          55          56
Placed cells, fill excluded                           40,825      41,043
Cell area (um2)                                       780,457     782,885
Utilization                                           49.4%       49.5%
Wire length (m)                                       2.402       2.409
Power of the workload (mW)                            46.8        46.9
Static drop, 120 um straps                            0.073%      0.071%
Router violations, DRC markers                        0, 0        0, 0
====================================================  ==========  ==========

The setup slack fell by 60 ps because the slow corner now carries 12% more
wire capacitance from global routing on. The worst setup path also moved.

6. Worst paths
==============

``make worst-paths PATHS_LAYOUT=build/signoff/run007`` gave the paths below
(times in ns).

=====  ======  =====  ======  ==================================  =================================================
Mode   Corner  Check  Slack   Start point                         End point
=====  ======  =====  ======  ==================================  =================================================
func   slow    setup  +0.851  ``pul_ready`` (input, 3.9 budget)   ``u_law.held[2]``
func   slow    hold   +0.241  ``u_table.strip[0].din_q[9]``       SRAM of strip 0 (``u_table.strip[0].u_sram``)
func   fast    setup  +2.163  ``pul_ready``                       ``u_law.port_word[10]``
func   fast    hold   +0.101  ``u_seq.law_element[5]``            ``u_seq.u_part_engine.tag_line[9][2]``
shift  slow    setup  +2.195  ``rst_n`` (7.14 bound)              ``u_law.read_pending``
shift  slow    hold   +0.241  ``u_table.strip[0].din_q[9]``       SRAM of strip 0
shift  fast    setup  +5.194  ``rst_n`` (7.14 bound)              ``u_seq.couplant[0].u_engine.valid_line[6]``
shift  fast    hold   +0.101  ``u_seq.law_element[5]``            ``u_seq.u_part_engine.tag_line[9][2]``
=====  ======  =====  ======  ==================================  =================================================

The slow-corner setup path now starts at ``pul_ready``, which enters at
5.644 ns (the 3.9 ns budget from the mean register clock of 1.744 ns) and
reaches the law buffer's held flag through six cells in 1.617 ns. A
``nand2_1`` that drives 77 fF into four loads takes 0.589 ns of it (slew
0.73 ns), the wires
0.057 ns, and the capture register is clocked at 1.525 ns. The couplant
engine path of run 006 is no longer the worst. The fast-corner hold path is
a register-to-register path in the part engine with no cell between, clocked
0.101 ns apart, and every path below the 0.1 ns margin was padded by the ECO.
The shift-mode setup paths are the reset trees, bounded at one core period,
whose buffer chains of up to 20 stages take 4.7 ns at the slow corner.

7. What was not checked
=======================

The kit's density rules were not run (the DRC check notes it, and the
integration notes give the densities). The drop figure rests on assumed
TopMetal2 straps every 120 um.
