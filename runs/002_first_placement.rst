.. ---------------------------------------------------------------------------
.. 002_first_placement.rst  First placement of the full netlist
.. ---------------------------------------------------------------------------

=====================================
Run 002: first placement, core frozen
=====================================

1. Outline
==========

The first scan netlist of the full RTL held 692,081 um2 of standard cells,
counting every flop as its scan twin and leaving out synthesis buffers and
ties. With 471,699 um2 of macros and 46% utilization the core is
2,529,957 um2, which at 1.4 to 1 gives 1,882.08 x 1,345.68 um (3,921 sites by
356 rows). This outline is written into ``flow/floorplan.tcl``.

2. Placed timing
================

``make place`` at commit bed7198 gave a worst setup slack of +0.65 ns with
ideal clocks. After the lanes registered their beat and window one cycle ahead
(commit 229b984) the same run gave +0.49 ns, and the core utilization after
placement and repair was 48% (1,210,748 um2 with macros).

The worst setup path is the surface store's read into its point register::

    Startpoint: u_surface.u_sram.u_macro (A_DOUT[0])
    Endpoint:   u_surface.point[0]
    slack (MET)  0.49

The path carries one AND-OR gate between the SRAM output and the register.
The specification asks for no logic there, so the point register is to be
fed straight from the pin. The next paths are the couplant engines' product
registers (+0.57 ns) and the table's DOUT capture registers (+0.60 ns).

3. Before and after
===================

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS (ns)
     - TNS (ns)
     - Utilization after placement
   * - bed7198
     - \+0.65
     - 0
     - \-
   * - 229b984
     - \+0.49
     - 0
     - 48%

Hold at placement, with ideal clocks, is -0.56 ns into the strips' ``A_DIN``
pins. That is the SRAM's own hold requirement and is repaired after the clock
tree. IR drop was not measured at this stage.
