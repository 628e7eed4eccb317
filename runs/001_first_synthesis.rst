.. ---------------------------------------------------------------------------
.. 001_first_synthesis.rst  First synthesis and the engine count
.. ---------------------------------------------------------------------------

======================================
Run 001: first synthesis, engine count
======================================

1. Purpose
==========

The specification sets ``COUPLANT_ENGINES`` after the first synthesis of the
full RTL, to the value from 1 to 3 whose cell count comes nearest the planned
30,000 cells.

2. Runs
=======

The flat synthesis of commit 229b984 was run three times with
``make synth COUPLANT_ENGINES=N FLOW_DIR=build/enginesN``. Cells were counted
as instances in the mapped netlist, macros included and before scan
insertion. Buffers and tie cells are shown apart because sign-off counts
logic cells without them.

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells
     - Buffers and ties
     - Logic cells
     - Distance from 30,000
   * - 1
     - 25,535
     - 733
     - 24,802
     - \-4,465
   * - 2
     - 33,120
     - 829
     - 32,291
     - \+3,120
   * - 3
     - 40,727
     - 1,072
     - 39,655
     - \+10,727

Two engines come nearest, so ``COUPLANT_ENGINES`` stays at 2. The block is
then about 10% above the planned size, which the specification's bar of
60,000 cells allows. No logic was added or removed to approach the plan.

3. Cells by unit
================

The per-unit split below comes from ``make synth-modules`` (modules kept,
every clock at 7.14 ns) at commit 229b984 with two engines. The distance
engines take more than half of the logic, as the plan expected.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - couplant engines (2)
     - 12,058
     - 2,598
     - 218,232
   * - part engine
     - 5,719
     - 981
     - 93,612
   * - lanes (16) with row file
     - 3,886
     - 1,344
     - 91,132
   * - sequencer, rest
     - 4,378
     - 335
     - 55,013
   * - minimum tree
     - 1,730
     - 315
     - 27,161
   * - table capture and control
     - 1,099
     - 421
     - 26,510
   * - registers
     - 1,251
     - 360
     - 25,732
   * - law buffer
     - 1,395
     - 263
     - 23,053
   * - sample pipe
     - 388
     - 386
     - 18,971
   * - surface store
     - 407
     - 119
     - 8,274
   * - APB bridge
     - 295
     - 88
     - 6,134
   * - top and reset synchronizers
     - 482
     - 13
     - 3,944
   * - total
     - 33,088
     - 7,223
     - 597,769

The plan estimated 6,500 cells an engine, 3,000 for the lanes and 1,500 for
the tree. The engines came in near the estimate (about 6,000 each, 5,700 for
the part engine), while the lanes, with their row-file slices and beat
registers, came to 3,900.

4. Open points
==============

Each engine carries its slowness and tag along the pipeline, about 460 flops
an engine. That was left as it is because the slowness registers may change
between frames.
