.. ---------------------------------------------------------------------------
.. 010_mask_eco_taps.rst  ECO with the release nets kept within their fanout
.. ---------------------------------------------------------------------------

=====================================================================
Run 010: element-mask ECO with the release nets kept within fanout
=====================================================================

1. Cause
========

A trial of the frozen check with the netlist kept, on the layout of run 009,
listed every release cell whose inputs had moved. Besides the 45 inputs that
the change moves on purpose, repair had split two release nets
(``u_regs.access_addr[0]`` and ``u_law.drain_bank``) that the ECO had tapped
directly past the fanout limit of 8, moving seven release inputs onto new
fanout buffers. The new clock buffers also loaded release tree nets, and hold
repair put six buffers into release paths of the law buffer's drain. Both
are additions that the frozen placement allows, but neither is needed by the
change.

2. Fix
======

``flow/mask_place.tcl`` now taps a release net directly only while it stays
within the fanout limit, else after a release buffer of that net with room,
and otherwise through one new buffer. ``flow/eco_rewired.py`` runs after the
ECO's finish stage, compares the release and ECO netlists and fails unless
every release cell is kept and only the 33 read-data and refusal inputs, the
4 loads of the law word's enable and the 8 scan links have new drivers. It
was seen to fail on a netlist with one release input moved. On this layout
it reads::

    eco_rewired: PASS, 41006 release cells kept, 544 added; rewired inputs:
    33 read data and refusal, 4 law word enable, 8 scan link

``signoff run signoff/txseq_mask.toml --record`` at commit 39f41b5 gave
SIGNOFF PASS with 30 checks and renewed the ECO's rows of
``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1774 s
    SIGNOFF PASS txseq_mask: 30 passed; not applicable: rebuilt, levels, faults, record

The flow's slack agreed with sign-off's within 2 ps at every mode and
corner, and the own checks passed on the ECO layout (chains of 916, 915 and
90 flops flushed, register skew within 300 ps at the typical corner).

3. Figures
==========

The figures are given below against release 1.0 (run 008) and run 009.

=========================================  ================  ===============  ===============
Figure                                     Run 008 (1.0)     Run 009          Run 010
=========================================  ================  ===============  ===============
Cells added, moved, removed, resized       \-                551, 0, 0, 0     544, 0, 0, 0
Release inputs moved to new drivers        \-                59               45
Repair buffers, hold buffers               \-                62, 6            59, 0
Nets routed again                          \-                1,077            1,022
Setup slack func, slow / typ / fast (ns)   +0.851 / +1.708   +0.840 / +1.702  +0.579 / +1.702
                                           / +2.164          / +2.169         / +2.160
Hold slack func, slow / typ / fast (ns)    +0.241 / +0.157   +0.251 / +0.162  +0.249 / +0.162
                                           / +0.101          / +0.101         / +0.101
Setup slack shift, slow / typ / fast (ns)  +2.195 / +4.099   +2.043 / +4.001  +2.073 / +4.034
                                           / +5.194          / +5.131         / +5.165
Hold slack shift, slow / typ / fast (ns)   +0.241 / +0.157   +0.251 / +0.162  +0.249 / +0.162
                                           / +0.101          / +0.101         / +0.101
Register clock skew, port skew             0.167, 0.073 ns   0.324, 0.119 ns  0.343, 0.081 ns
Clock-pin slew, typical corner             56 ps             98 ps            107 ps
Chains on ``clk``                          892, 891          916, 915         916, 915
Placed cells, without fill                 41,043            41,596           41,589
Wire length                                2.41 m            2.55 m           2.55 m
Power of the workload                      46.9 mW           47.1 mW          47.1 mW
Static drop, 120 um straps                 0.071%            0.072%           0.072%
=========================================  ================  ===============  ===============

Setup fell by 0.26 ns. The worst path now runs from
``u_law.returned_element[1]`` over the mask select, 15 cells of the ECO
logic, into ``u_law.port_word[23]``, +0.579 ns at the slow corner. In run 009
the split release nets had given the index bits stronger buffers. The ECO
logic was synthesized at the core period with slack to spare, so its select
tree uses small cells, and repair, whose setup margin of release 1.0 is
0.05 ns, left the path alone. The worst hold path through the new logic is a
scan link between two bank-copy flops, +0.109 ns at the fast corner.

4. What was not checked
=======================

The frozen check kept ports, placement, pins, pin order and outline, not the
netlist, since new cells and the intended rewiring would have to be listed
one by one. ``flow/eco_rewired.py`` stands in for the netlist part. The drop
was not computed at the 240 um strap pitch for release 1.1.
