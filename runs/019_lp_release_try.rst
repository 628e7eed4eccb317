.. ---------------------------------------------------------------------------
.. 019_lp_release_try.rst  First release run of 1.4, clock slew at gates
.. ---------------------------------------------------------------------------

===========================================================
Run 019: first release run of 1.4, clock slew at new gates
===========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit ebdd9ee
with ``build/`` linked to an empty folder ran for 92 min 27 s and exited
with an error. All five levels gave SIGNOFF PASS under the release bars:
``txseq`` (30 checks), ``txseq_mask`` (31), ``txseq_160`` (30),
``txseq_160_shot`` (32) and ``txseq_lp`` (31, record within 2%, 37.002 mW).
The DEF checksums were those of runs 007, 010, 013, 015 and 018
(58d92287645fb6b7083484ba22421656, 94a4d05132510444dcf6896b53f23b7c,
6b06185e805c4613d2d401b15e1a1e79, 87aee3c9f717cb8a8661e9ef979c7dc2 and
beff919b4b7a3ed4a5b1a7113127ba57). Every own check of releases 1.0 to 1.3,
the engine runs, the four routed-netlist equivalences and release 1.4's
lock-step run (12 runs, no difference) passed. The sequential proof of
release 1.4's RTL against release 1.3's proved the netlist against its own
RTL (exit 0) and then ended without an answer after 1,211 s (exit 2), which
the run reported as open.

The failure was release 1.4's own clock-slew check, which run 018 had run
only on an earlier build of the patch:

.. code-block:: text

   func typ: clock_slew_pins: FAIL, 1 over the bar, 7640 clock pins, bar 0.150 ns,
     worst 0.162 ns at lane[3].u_lane.u_sum_gate.u_cell/CLK (clk), margin -0.012 ns
   func fast: clock_slew_pins: FAIL, 2 over the bar, 7640 clock pins, bar 0.100 ns,
     worst 0.127 ns at lane[3].u_lane.u_sum_gate.u_cell/CLK (clk), margin -0.027 ns

2. Cause and fix
================

Sign-off's clocks check reads register clock pins and passed (58 ps). The
project's check also holds the clock pins of gates and SRAMs. With leaf
clusters of 120 um the tree builder hangs the lane sum gates, which sit
behind the new common gate across the whole channel, on leaves whose wires
run long, and a ``sg13g2_buf_8`` leaf drove six of them. Four layouts of
the patched RTL were built and checked:

=====================================  ==========  ==========  ==========  ===========
Tree settings                          Slow (ps)   Typ (ps)    Fast (ps)   Power, est.
=====================================  ==========  ==========  ==========  ===========
120 um, buf_2 to buf_8 (run 018)       220         162         127         37.0 mW
120 um, buf_2 to buf_8, aim 0.18 ns    276         171         135         \-
120 um, buf_2 to buf_8, aim 0.15 ns    288         189         133         \-
120 um, buf_2 to buf_16                164         128         105         \-
60 um, buf_2 to buf_8                  181         122         88          37.7 mW
=====================================  ==========  ==========  ==========  ===========

A slew aim tightens the registers' pins and leaves the gates' worse, and the
larger cells still leave one gate pin over the fast bar. Release 1.4 keeps
release 1.0's leaf clusters of 60 um with tree cells up to ``sg13g2_buf_8``
(commit 26cc15f), which passes at every corner with 12 ps to spare at the
fast one, for 0.7 mW more by the stage estimate with run 018's activity
(which gives 37.0 mW for run 018's layout, as sign-off did). Measured on a
layout, the implementation levers on release 1.3's RTL now save 1.83 mW
(46.565 mW, ``make lpimpl-gds``, sign-off ``--only power``) instead of
1.99 mW.
