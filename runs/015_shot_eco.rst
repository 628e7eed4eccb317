.. ---------------------------------------------------------------------------
.. 015_shot_eco.rst  Release 1.3 shot index, metal-only ECO and sign-off
.. ---------------------------------------------------------------------------

================================================
Run 015: release 1.3, shot index in metal alone
================================================

1. Change and spare count
=========================

Release 1.3 puts the shot index k into bits [30:25] of the law word and
raises ``CAP.version`` to 0x03 (TXSEQ Specification, Section 13). The RTL
patch (``eco/txseq_shot_rtl.patch``) adds a six-bit copy of the law
buffer's shot counter that loads while the drain is idle and drives the
field, and the new ``CAP`` constant. Before any layout work the patch was
counted against the free spare cells beside the two units, as listed below.
The read path of the register file already decodes ``CAP`` for bit 25 (the
NOR of two existing nets), so bit 24 needs only an OR with its old input.

=====================================  ==============================  ===================================
Function                               Cells needed                    Free beside the unit
=====================================  ==============================  ===================================
Copy of the shot counter               6 scan flops                    8 in groups 08 to 11 (law buffer)
Load while idle                        6 two-input multiplexers        4 mux2, and 8 NAND2, 8 NOR2 and 8
                                                                       inverters, 3 NAND/NOR/inverter
                                                                       cells building one more each
Select, drain_busy (5 loads)           3 inverters, a NOR2 each with   8 NOR2
                                       one input left tied
Output buffers, one a switching port   6 buffers                       4 in groups 08 to 11, 1 in each
                                                                       grid group
New clock leaf                         1 buffer                        as above
CAP bit 24                             2 NOR2, 1 inverter              groups 00 to 03 (register file)
=====================================  ==============================  ===================================

The buffers bound the choice: every switching output of the macro leaves
through a buffer, and groups 08 to 11 hold four. The flops, multiplexers and
gates therefore use groups 09, 20 and 11, the three nearest the
``pul_data`` pins, groups 09 and 20 drive their own bits, and the other four
bits take the buffers of groups 08, 10, 21 and 23. Group 11's buffer is the
new clock leaf, and group 02 takes the ``CAP`` term. The map is
``eco/txseq_shot_eco.tcl``.

2. Stage
========

``flow/shot_eco.tcl`` (``make shot-finish``) reads the grade's final
database (release 1.2, final DEF MD5 6b06185e805c4613d2d401b15e1a1e79),
starts an incremental global route, moves the named pins, takes the wires
off every net that gained or lost a pin, ends the global route and runs the
detailed router, which reported 0 violations. No repair, legalization or
filler step runs. The router's checker found 0 markers and the antenna check
0 nets. Extraction, the finish stage and the GDS are those of the grade, and
``flow/shot_changes.py`` compares the result with the grade's DEF in the
stage. The stage takes a few seconds and its DEF is the same at every run
(MD5 87aee3c9f717cb8a8661e9ef979c7dc2).

The first sign-off of the layout (``--only`` without the bench) counted six
cells removed although placement and base layers were unchanged: the tie
cells released from ``pul_data[30:25]`` were written into the netlist with
no connection. Each now keeps a net of its own with no load, as the idle
spare tie cells do, and the count is 0. A second route with the new wires
held to Metal2 and Metal3, to spare the Metal4 and Metal5 masks, left four
router markers and 25 antenna nets and moved 11,664 nets, and was dropped.

3. What changed
===============

The change report gives the figures below.

=========================================  ========================================
Item                                       Result
=========================================  ========================================
Cells added, removed, moved, resized       0, 0, 0, 0 (130,808 components)
Ports, pins, die, supply wiring            unchanged
Spare cells used                           37 of 403
Pins of existing cells moved               13, listed below
Nets rerouted                              81 (75 that gained or lost a pin, 6 others)
Layers with changed shapes                 Metal1 to Metal5, Via1 to Via4
Layers unchanged                           base layers, TopVia1, TopMetal1, TopVia2,
                                           TopMetal2
New wire                                   about 13,800 um
=========================================  ========================================

The spare cells used are listed below by group.

=====  ================================================================  ======================
Group  Cells                                                             Use
=====  ================================================================  ======================
09     flop_0, flop_1, mux2_0, nand2_0, nand2_1, nor2_0, nor2_1, inv_0,  bits 0 and 1, select,
       inv_1, buf_0                                                      ``pul_data[25]``
20     as group 09                                                       bits 2 and 3, select,
                                                                         ``pul_data[27]``
11     as group 09                                                       bits 4 and 5, select,
                                                                         clock leaf
08     buf_0                                                             ``pul_data[26]``
10     buf_0                                                             ``pul_data[29]``
21     buf_0                                                             ``pul_data[30]``
23     buf_0                                                             ``pul_data[28]``
02     nor2_0, nor2_1, inv_0                                             ``CAP`` bit 24
=====  ================================================================  ======================

The pins of existing cells that moved to another net, with their reasons,
are listed below.

========================================================  ================================================
Pin                                                       Reason
========================================================  ================================================
``txseq_6737/L_LO`` to ``txseq_6742/L_LO``                tie cells of ``pul_data[25]`` to ``[30]``
                                                          released, each on an unloaded net of its own
``u_regs.apb_rdata[24]$_DFF_P_/D``                        read data of ``CAP`` bit 24 takes the version
                                                          term
``u_law.queue[1][16]$_DFFE_PP_/SCD``                      chain 3 passes through bit 0
``u_law.read_pending$_DFF_PP0_/SCD``                      chain 4 passes through bit 1
``u_seq.u_part_engine.step[15].root_out[4]$_DFF_P_/SCD``  chain 7 passes through bit 2
``u_seq.u_part_engine.product_high[22]$_DFF_P_/SCD``      chain 6 passes through bit 3
``u_min_tree.level3_element[0]$_DFF_P_/SCD``              chain 2 passes through bit 4
``u_surface.addr_q[2]$_DFFE_PP_/SCD``                     chain 5 passes through bit 5
========================================================  ================================================

Taps were made where the trees have room: the clock leaf on
``clknet_9_5__f_clk`` (7 loads before, 8 after), the selects on
``u_law.drain_busy`` (5 loads before, 8 after), reset from the core reset
nets ``net11562``, ``net11572`` and ``net11628`` and scan enable from
``net8138``, ``net13757`` and ``net8248``, two flops each. Chains 5 to 7
were the shortest, at 915 flops, and chains 2 to 4 the nearest, so the
chains end at 917 (2 to 4) and 916 (0, 1, 5 to 7). The links to chains 6
and 7 run about 400 and 620 um each way, since those chains pass no spare
group.

Six nets outside the change were rerouted by the detailed router, which
moves neighbouring wires to clear spacing to the new ones:
``_01155_`` and ``net8746`` on Metal2, ``_03978_``, ``_15037_`` and
``net8161`` on Metal2, Metal3 and Via2, and ``u_regs.cfg_win_base[1]`` on
Metal1 to Metal4 and Via1 to Via3. Their pins are unchanged, they add no
layer to the change, and sign-off timed them with the rest.

4. Sign-off
===========

``signoff run signoff/txseq_160_shot.toml --record`` at commit 92ba810
gave::

    PASS  frozen       6 of 6 items passed, 112 s
    PASS  slack        39 of 39 items passed, 139 s
    PASS  bench        16 of 16 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 274 s
    PASS  lvs          11 of 11 items passed, 383 s
    PASS  rtl          7 of 7 items passed, 384 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 81, with no bound
    PASS  faults       1 of 1 items passed, 211 s
    figures: ... synth_cells=33409 ... power_mw=53.723 period_ns=6.25 setup_slack_ns=0.34088 hold_slack_ns=0.095297 ...
    SIGNOFF PASS txseq_160_shot: 31 passed; not applicable: rebuilt, levels, record

The DRC ran with the kit's extra rules. The figures against the grade are
listed below.

=================================  ==================  ==================
Figure                             Grade, run 013      Release 1.3
=================================  ==================  ==================
Setup slack, slow, function mode   \+0.336 ns          \+0.341 ns
Hold slack, slow / fast            \+0.241 / +0.095    \+0.241 / +0.095
Port skew                          0.076 ns            0.076 ns
Clock skew                         0.204 ns            0.204 ns
Clock-pin slew, typical            56 ps               104 ps
Power at the workload              53.7 mW             53.7 mW
Drop, VDD                          0.117%              0.117%
Lines, branches covered            99.9%, 98.8%        99.9%, 98.8%
Mutants caught, all / control      97%, 85%            97%, 85%
=================================  ==================  ==================

The clock-pin slew is now set by the new leaf, whose buffer drives six
flops spread over 160 um (162 ps at slow, 104 ps at
typical, 66 ps at fast, against the own check's bars of 230, 150 and
100 ps). The new outputs' paths have at least 0.88 ns of setup slack at the
slow corner, and the worst paths of the macro are those of the grade.
The planted fault (the law buffer's own counter on the port) failed the
bench, as it must. The survivors of the mutant draw are the four of release
1.1 (26, 94, 97, 104), all in ``rtl/txseq_seq.sv``.

The equivalence tool proved the routed netlist equal to the patched RTL
(``make shot-equiv``: EQUIVALENT, exit 0, registers free, scan_en at 0).
The own checks passed on the layout: scan chains of 916 and 917 flops with
six spare flops in use and 56 idle, scan shift through the nine chains
(2,879 shifts), the reset X check on RTL, synthesized and final netlists,
clock tree at slow and typical (utilization 0.506), clock slew at every
mode and corner, TopMetal2, the sample path, and the floorplan check on the
routed layout (87 checks). The scan-chain check's new bar on the spread of
the ``clk`` chains failed on a copy of the netlist with a seventh spare flop
in chain 2 (918 flops). The engine runs at 6.25 ns gave a law period of
320 cycles (2.000 us) and column loads of 4,113, 2,065 and 1,385 cycles.
``make shot-pins`` found the release 1.3 LEF's 571 pins and size equal to
release 1.0's.

5. Not checked
==============

Density is not checked, since the macro has no fill. The drop was computed
at the 120 um strap pitch only. The rtl check leaves 179 of 23,961 compare
points to random cycles, as for the grade; the equivalence tool's proof
covers them. The six neighbouring nets' moves were not avoided.
