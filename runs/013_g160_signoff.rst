.. ---------------------------------------------------------------------------
.. 013_g160_signoff.rst  160 MHz grade routed, closed and signed off
.. ---------------------------------------------------------------------------

=================================================================
Run 013: 160 MHz grade routed, closed and signed off
=================================================================

1. Run
======

The grade was built again from synthesis at commit d1d5100 (sign-off at 392b904, which changes only the feed-point file) by ``make
g160-gds``, with spare cells in its placement, synthesis at high effort,
and every other script and setting of release 1.0, through detailed route,
the scripted ECO repair stage on the routed database, extraction and
finish. The worst path of each timing group was read with ``make
g160-groups`` at each stage, and after finish with ``GROUPS_STAGE=final/txseq``,
which times the final layout with its extracted parasitics. Timing is at the
slow corner with 5% OCV and 0.21 ns of uncertainty unless a corner is named.
The whole sign-off, ``signoff run signoff/txseq_160.toml --record``, ran on
the final layout with the grade's own feed points.

2. Cause of the thin groups
===========================

After run 012's global route the couplant group ended at +0.008 ns and
``pul_ready`` into the law queue at +0.084 ns. In the trial placement with
the smaller region of Section 3, on the same netlist, the couplant group
ended at -0.076 ns in ``u_seq.couplant[0].u_engine``, from ``product_high``
to ``scaled``: 5.2 ns of logic in a ripple carry chain of twelve
``nand2_1``/``nor2_1`` pairs, with 0.02 ns of wire. Synthesis at medium
effort had built the adders of both engines for area, since its estimate
met the 6.25 ns clock with 0.11 ns to spare. Placement and repair can only
size such a chain, not restructure it. Two synthesis runs were compared on
the same scripts through global route:

========================================  ==================  ==================  ==================
Figure                                    Medium (012)        Setup margin        High effort
                                                              0.25 ns more
========================================  ==================  ==================  ==================
Cells, area with macros (um2)             34,093,             33,828,             32,962,
                                          1,085,923           1,084,461           1,077,779
Setup WNS at global route, slow (ns)      \+0.008             \+0.014             \+0.135
Couplant / ``pul_ready`` group (ns)       \+0.008 / +0.084    \+0.014 / +0.128    \+0.135 / +0.204
Edges over the derated capacity           138                 4                   3
========================================  ==================  ==================  ==================

The grade is now synthesized at high effort (``SYNTH_EFFORT=high``, 25 s),
with 3.3% fewer cells. Releases 1.0 and 1.1 keep medium effort, and their
netlists are byte for byte unchanged.

3. Overflow beside strip 3
==========================

No signal layer crosses an SRAM upright: Metal4 over a strip is closed
from edge to edge by its supply pins and a band of obstructions, and the
signals end at Metal5. A net with cells north and south of the south strip
row therefore runs through a gap beside the strips, and the placer's wire
length counts the straight distance across the strip. ``flow/strip_crossings.py``
counts such nets from a placed DEF. In run 012, 219 of them had every pin
east of the centre gap, against 192 in release 1.0, and the partial-distance
engine held 104 of their north pins (22 in release 1.0). Its pipeline stands
across the strip row, with the subtract, magnitude and square stages in the
channel near the sequencer's focal registers and the root stages in the
south band near the surface store. In run 012 the squares' adder was placed
south of the strip, so both 37-bit squares crossed it. In release 1.0 the
adder sat north and only its 37-bit sum crossed.

Three changes were tried at global route on the same netlist or the high
effort one:

=================================================  ============  ==========  ============
Attempt                                            Edges over,   Setup WNS   Kept
                                                   tracks        (ns)
=================================================  ============  ==========  ============
Region for the part engine over the south band     3,260, 7,235  \-1.19      no
east half (placement script)                                     placed
Region for the part engine, 450 x 263 um, between  5, 5          \-0.076     no
the law buffer and the surface store (placement
script)
Same region on the high effort netlist             0             \-0.017     no
High effort netlist, no region                     3, 3          \+0.135     yes
=================================================  ============  ==========  ============

The regions were made in trial copies of the placement stage, which are not
kept. The global placer places a region's cells apart from the rest and
keeps the others out of it, so the first region emptied the south-east band of its
lanes and the surface logic. The smaller region cleared the overflow but
moved the couplant engines and the lanes, and cost 0.08 to 0.15 ns of setup
in the engines' own paths. Both were dropped. With the high effort netlist
the squares' adder lies north with the squares again, 176 nets cross east of
the centre gap (9 north pins of the part engine), and the final grade with
its spare cells has no gcell edge over the derated capacity, against 138
edges by 238 tracks in run 012::

    run 012  [INFO GRT-9010] 138 gcell edges exceed the adjusted capacity by 238 tracks; all have free tracks.
    run 013  (no edge over the adjusted capacity; no congestion report written)

The cause, a pipeline split by the strip row, is not removed by any script:
the split falls where the placer puts the squares' adder. No critical path
runs through the gap beside strip 3. The binding paths after finish
(Section 5) run from the ``pul_ready`` pin on the south edge into the law
queue west of the surface store, and the worst path through the part engine
keeps +0.68 ns.

4. Spare cells
==============

``flow/spares.tcl`` adds 31 groups of 13 cells before legalization: two
``nand2_1``, two ``nor2_1``, two ``inv_1``, a ``mux2_1``, a ``buf_2`` and
two ``sdfrbpq_1`` flops, each row led by a ``tielo`` that holds its eight
inputs low (``RESET_B`` included, so a spare flop's output is a known 0).
Outputs are open and the clock pins tied, so neither the tree nor a chain
reaches them. Nineteen groups stand on a 336 um grid, and four beside each
of ``u_regs``, ``u_seq`` and ``u_law``, around the centre of each module's
placed cells (``doc/txseq_160_spares.png``). The script finds the rows, the
macros' halos, the blockages and the modules by query.

================================  ==========================================
Figure                            Value
================================  ==========================================
Groups, cells                     31, 403 (62 flops, 93 tie cells)
Area                              6,693 um2
Share of standard cells           1.04% at placement (38,761), 0.95% final
Largest legalization move         25.2 um
================================  ==========================================

With the spares in, the placed netlist and the routed netlist are equivalent
to the patched RTL (``make g160-equiv``, ``make g160-final-equiv``, exit 0),
and sign-off's structure, equiv, rtl, lvs and gatesim checks pass (Section
6). The floorplan, scan chain and view checks count spare flops apart and
fail if one joins a chain or ``scan_en``.

.. image:: ../doc/txseq_160_spares.png
   :width: 600

5. Timing at each stage
=======================

The worst setup slack of each group is given below. Placement uses ideal
clocks. The global-route figures come from a session that routes again.

========================================  ==========  ==========  ============  ==========
Group                                     Placed      Clock tree  Global route  Final
========================================  ==========  ==========  ============  ==========
``pul_ready``, law queue                  \+0.175     \+0.244     \+0.138       \+0.313
``pul_ready`` to the held flag            \+0.333     \+0.345     \+0.165       \+0.373
surface stream in                         \+0.343     \+0.453     \+0.265       \+0.648
trigger in                                \+0.860     \+1.274     \+0.924       \+1.338
sample bus in                             \+1.574     \+1.182     \+1.146       \+1.369
sample bus out                            \+0.255     \+0.390     \+1.063       \+0.670
law stream out                            \+0.876     \+1.005     \+0.830       \+0.832
mask select (1.1)                         \+2.403     \+2.535     \+2.393       \+2.685
couplant engines                          \+0.164     \+0.286     \+0.112       \+0.556
partial-distance engine                   \+0.157     \+0.298     \+0.118       \+0.684
lanes                                     \+0.309     \+0.498     \+0.149       \+0.732
SRAM read into capture register           \-0.053     \+0.410     \+0.638       \+0.581
SRAM inputs                               \+3.153     \+2.709     \+2.723       \+2.770
sample bus between stages                 \+4.431     \+4.296     \+4.593       \+4.608
shift mode (reset trees, 6.25 ns bound)   \+1.470     \+1.141     \+0.813       \+1.366
========================================  ==========  ==========  ============  ==========

Every group ends above 0.1 ns after finish. The ten worst setup endpoints
at the slow corner are all ``pul_ready`` into the law queue, from +0.313 to
+0.338 ns::

    0.313  pul_ready -> u_law.queue[2][0]$_DFFE_PP_/D
    0.316  pul_ready -> u_law.queue[2][5]$_DFFE_PP_/D
    0.322  pul_ready -> u_law.queue[2][14]$_DFFE_PP_/D
    ...
    0.338  pul_ready -> u_law.queue[2][6]$_DFFE_PP_/D

==========================  ===========  ===========  =============  ===========
Figure                      Placed       Clock tree   Global route   Final
==========================  ===========  ===========  =============  ===========
Setup WNS, slow / typ /     \-0.053 /    \+0.244 /    \+0.112 /      \+0.313 /
fast (ns)                   +0.905 /     +0.934 /     +0.853 /       +0.991 /
                            +1.321       +1.318       +1.267         +1.384
Setup TNS, failing ends     \-0.104, 2   0, 0         0, 0           0, 0
Hold WNS, slow / typ /      ideal        \+0.179 /    \+0.266 /      \+0.241 /
fast (ns)                                +0.136 /     +0.149 /       +0.152 /
                                         +0.093       +0.081         +0.095
Area with macros (um2)      1,232,493    1,272,492    1,280,969      1,281,203
==========================  ===========  ===========  =============  ===========

Detailed routing ended with 0 violations and no antenna violation, and the
ECO stage on the routed database repaired what the extracted corners showed.

6. Sign-off
===========

``signoff run signoff/txseq_160.toml --record`` on the final layout, with
the grade's feed points (``signoff/txseq_160_power.toml``, generated from
its final DEF, the same points as release 1.0's), passed every check in 26
minutes, the kit's extra DRC rules included::

    PASS  bench        16 of 16 items passed, 141 s
    PASS  gatesim      24 of 24 items passed, 245 s
    PASS  slack        39 of 39 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 274 s
    PASS  power        4 of 4 items passed, 273 s
    PASS  ir           2 of 2 items passed, 382 s
    PASS  rtl          7 of 7 items passed, 387 s
    PASS  lvs          11 of 11 items passed, 412 s
    PASS  drc          3 of 3 items passed, 1473 s
    figures: ... synth_cells=32956 ... power_mw=53.665 period_ns=6.25 setup_slack_ns=0.33559 hold_slack_ns=0.095238 ...
    SIGNOFF PASS txseq_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the grade's 20 figures to ``runs/signoff.csv``. The
sign-off figures are given below against release 1.1 (run 010) and the
trial route of run 012.

==========================================  ==================  ==================  ==================
Figure                                      Release 1.1 (010)   Trial route (012)   Grade (013)
==========================================  ==================  ==================  ==================
Setup slack func, slow / typ / fast (ns)    +0.579 / +1.702     +0.212 / +0.944     +0.336 / +1.007
                                            / +2.160            / +1.360            / +1.392
Hold slack func, slow / typ / fast (ns)     +0.249 / +0.162     +0.254 / +0.163     +0.241 / +0.152
                                            / +0.101            / +0.099            / +0.095
Setup slack shift, slow (ns)                +2.073              +1.508              +4.973 (recovery
                                                                                    +1.367)
Port skew, slow corner (ns)                 0.081               0.067               0.076
Clock-pin slew, typical corner              107 ps              55 ps               56 ps
Worst slew, capacitance, fanout             within limits       within limits       0.277 ns of 0.595,
                                                                                    26.9 of 64 fF, 8 of 8
Synthesis cells                             \-                  34,087              32,956
Wire length                                 2.55 m              2.52 m              2.49 m
Power of the workload                       47.1 mW             54.1 mW             53.7 mW
Static drop VDD / VSS, 120 um straps        0.072%              0.114%              0.117% / 0.096%
DRC with the extra rules, LVS               0, clean            0, clean            0, clean
==========================================  ==================  ==================  ==================

The worst setup path is ``pul_ready`` into ``u_law.queue[2][0]``. The worst
hold path at the fast corner, +0.095 ns, is the scan input of a strip 1
capture register from the strip's data-in register, just under the 0.1 ns
repair margin. The worst VDD drop point lies at the west edge of the table
channel (34, 1138 um). Density was not checked, as in releases 1.0 and 1.1.

7. Own checks, equivalence, views and workload
==============================================

``make -k g160-own-checks`` on the final layout::

    scan_chains: PASS, 7415 flops in 9 chains of 916 916 916 916 916 915 915 915 90, 62 spare flops on none
    scan_shift: PASS, 9 chains of up to 916 flops, 2876 shifts, 18478 samples
    reset_x: PASS on final, control outputs known in and after reset
    clock_tree: PASS at typ, utilization 0.506, register skew within 300 ps
    clock_slew: PASS, none of 5 SDC files sets set_max_transition -clock_path (...), so no clock slew bar applies
    topmetal2: PASS, no shape or text on layer 134 in 1 top cell(s), 348 cells in all
    sample_path: PASS, 193 bits through 386 clk flops, two per bit

The constraints set no clock-path slew limit, so the clock-slew script has
no bar to apply; sign-off's clocks check reads the clock-pin slew (Section
6). The floorplan check passed on the placed layout. ``make
g160-final-equiv`` proved the routed netlist equal to the patched RTL
(EQUIVALENT, exit 0). ``make g160-pins`` built the grade's views and held
its LEF to release 1.0's: 571 pins and the size equal.

The workload at one, two and three couplant engines at 6.25 ns (``make -f
tools/sim.mk engines ECO=1 PERIOD=6.25``)::

    engines 1 at 6.25 ns: law_cycles 320 (2.000 us), column_cycles 4113, column x engines 4113, BENCH PASS
    engines 2 at 6.25 ns: law_cycles 320 (2.000 us), column_cycles 2065, column x engines 4130, BENCH PASS
    engines 3 at 6.25 ns: law_cycles 320 (2.000 us), column_cycles 1385, column x engines 4155, BENCH PASS

The law period stays 320 cycles at every engine count, 2.000 us at 6.25 ns
against 2.285 us at 7.14 ns. The workload draws 53.7 mW (sign-off's power
check, typical corner), against 47.1 mW for release 1.1 (run 010), so each
law takes 53.7 mW x 2.000 us = 107.3 nJ against 47.1 mW x 2.285 us =
107.6 nJ. The energy per law is the same within 0.3%, and the power rises
with the law rate.

8. Still open
=============

- The strip row still splits the partial-distance engine's pipeline. The
  overflow is gone because the squares' adder landed north with the squares
  on the high effort netlist, not because a script holds it there.
- Hold is at the 0.1 ns repair margin at the fast corner (+0.095 ns in the
  flow).
- The equivalence in sign-off's rtl check leaves 179 of 23,943 compare
  points to random cycles; ``make g160-final-equiv`` proves the routed
  netlist equal to the RTL.
