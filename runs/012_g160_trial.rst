.. ---------------------------------------------------------------------------
.. 012_g160_trial.rst  160 MHz grade through clock tree and global route
.. ---------------------------------------------------------------------------

=================================================================
Run 012: 160 MHz grade through clock tree and global route
=================================================================

1. Run
======

The grade was built at commit 6237d06 from the patched release 1.1 RTL
(``make eco-src``) with ``clk`` at 6.25 ns, by ``make g160-route-global``,
with every script and setting of release 1.0. The worst path of each timing
group was read with ``make g160-groups`` after placement, after the clock
tree and after global route (commit 3f34ad4, reports only). Timing is at the
slow corner with 5% OCV and 0.21 ns of uncertainty unless a corner is named.
Placement uses ideal clocks. The group reports at global route come from a
session that routes the stage again, and read up to 0.08 ns below the
stage's own log.

2. Synthesis and placement
==========================

Synthesis at 6.25 ns gave the cell counts below, against the patched RTL
synthesized at 7.14 ns for release 1.1's reference.

==================================  =================  =================
Figure                              1.1 RTL at 7.14    1.1 RTL at 6.25
==================================  =================  =================
Cells                               33,509             34,093 (+1.7%)
Area with macros (um2)              1,080,920          1,085,923 (+0.5%)
Registers, clock gates              7,415, 135         7,415, 135
==================================  =================  =================

The floorplan placed the six macros where release 1.0 has them, and the
placed abstract's 571 pins and size equal release 1.0's LEF
(``make g160-pins``). The scan stage cut the 7,325 ``clk`` flops into chains
of 916 (five) and 915 (three), with 90 flops on ``pclk``. Placed utilization
is 49% (release 1.0: 48%). Placed timing is within 5% of the period, with
the failing endpoints all on strip 3's read, which waits for the strips'
clock lead that the clock tree stage adds::

    setup slow_1p08V_125C  WNS  -0.065 ns  TNS    -0.188 ns  failing endpoints 4
    sram_read           -0.065  u_table.strip[3].u_sram.u_macro/A_DOUT[33] -> u_table.strip[3].capture_q[33]

3. Groups
=========

The table below gives the worst setup slack of each group of the plan's
table before changes, and as measured after placement, the clock tree and
global route with repair.

========================================  =============  ==========  ==========  =============
Group                                     Plan, before   Placed      Clock tree  Global route
========================================  =============  ==========  ==========  =============
``pul_ready`` to the held flag            \-0.039        \+0.394     \+0.245     \+0.299
``pul_ready``, other ends (law queue)     \-0.063        \+0.081     \+0.188     \+0.084
surface stream in                         \+0.076        \+0.254     \+0.306     \+0.266
trigger in, sample bus in                 \+1.39, +1.40  \+1.63      \+1.21      \+1.27
law stream out, sample bus out            \+1.01, +0.67  \+0.94      \+0.29      \+0.79
mask select (1.1)                         \-0.311        \+2.310     \+2.494     \+2.392
couplant engines                          \-             \+0.167     \+0.242     \+0.008
partial-distance engine                   \-             \+0.180     \+0.165     \+0.129
lanes                                     \-             \+0.287     \+0.404     \+0.106
SRAM read into capture register           \+0.90         \-0.065     \+0.295     \+0.408
SRAM inputs                               about 4.5      \+2.790     \+2.420     \+2.400
sample bus between stages                 \-             \+4.494     \+4.393     \+4.590
shift mode (reset trees, 6.25 ns bound)   \+1.31         \+1.384     \+1.096     \+1.064
========================================  =============  ==========  ==========  =============

The totals at each stage, with the stage's own log where the group session
differs, are given below.

==========================  ===========  ===========  =========================
Figure                      Placed       Clock tree   Global route
==========================  ===========  ===========  =========================
Setup WNS, slow             \-0.065      \+0.165      \+0.008 (stage log +0.09)
Setup TNS, failing ends     \-0.188, 4   0, 0         0, 0
Setup WNS, typical          \+0.856      \+0.898      \+0.864
Setup WNS, fast             \+1.295      \+1.285      \+1.315
Setup WNS shift, slow       \+1.384      \+1.096      \+1.064
Hold WNS, slow / fast       ideal        \+0.251 /    \+0.320 / +0.087
                                         \+0.091      (stage log +0.10)
Hold WNS shift, fast        ideal        \+0.091      \+0.075
Area with macros (um2)      1,232,261    1,271,940    1,278,492
==========================  ===========  ===========  =========================

The plan's figures were release 1.0 and 1.1 slacks less 0.89 ns, with the
same cells. Synthesis at 6.25 ns sizes and restructures the logic instead.
The mask select, built from the ECO's small cells in release 1.1, now has
2.4 ns to spare. The ``pul_ready`` cone no longer holds the ``nand2_1`` at
0.73 ns slew: the path to the held flag takes 1.22 ns inside the block with
no slew above 0.19 ns (an ``xor2_1``), under the 1.48 ns target. The law
queue takes 1.41 ns, and it stays the binding path of the grade. The SRAM
read slack (+0.41 ns) sits below the plan's +0.90 ns because the strips are
clocked 0.4 to 0.6 ns ahead of their capture registers (strip clocks at 1.20
to 1.32 ns, registers at 1.72 to 1.85 ns), where the plan took 0.6 ns. The couplant
group's worst path at global route (+0.008 ns in the group session) runs
from a position register in ``u_regs`` to ``u_seq.couplant[0].step_x[20]``,
255 um east and 38 um north of it. It is +0.24 ns after the
clock tree and clears once routed (Section 5).

4. Global route
===============

Repair took setup from -0.54 to +0.09 ns. Electrical repair resized 402
cells and added 217 buffers, setup repair resized 1,494 cells, and hold
repair added 134 buffers over the two modes. No gcell edge holds more wires
than it has tracks. Against the derated capacity (Metal2 at 0.35, Metal3 at
0.5, Metal4 and Metal5 at 0.85), 138 edges are over by 238 tracks, against 5
edges in release 1.0::

    [INFO GRT-9010] 138 gcell edges exceed the adjusted capacity by 238 tracks; all have free tracks.

Of the 137 edges listed in the congestion report, 120 (218 tracks over) lie in the 54 um gap
between strip 3's east end and the die edge, from 475 to 605 um up, where
no row stands, and the other 17 in the centre gap between the south strips.
Taking each net across the south strip row to its nearest gap, 167 nets
pass the east gap, against 135 in release 1.0. Of the 131 nets on its
crowded edges, 82 join cells on both sides of the strip row even without
their scan links, mostly cells placed just north and south of strip 3's
east end, which the placer's wire length treats as neighbours. A region
adjustment of Metal2 in the gap was tried, since the gap has no pins to
reach. The router applies a region
adjustment on top of the layer's, so capacity fell (27 to 20 tracks an edge
in the die margin) and the overflow grew to 161 edges by 461 tracks. It was
dropped. No setting of the grade differs from release 1.0.

5. Beyond the trial
===================

To learn what detailed routing and sign-off will meet, the same database
was taken on by the release 1.0 scripts through detailed routing,
extraction, the ECO stage and finish (``make g160-finish``, commit 6237d06).
Detailed routing ended with 0 violations after 7 s. Sign-off's layout
checks were then run on that routed layout with ``--only`` and their own
output folders::

    signoff run signoff/txseq_160.toml --only timing --out build/signoff/g160-timing
    PASS  slack        39 of 39 items passed, 58 s
    PASS  clocks       16 of 16 items passed, 146 s
    figures: period_ns=6.25 setup_slack_ns=0.21199 hold_slack_ns=0.099154

    signoff run signoff/txseq_160.toml --only size,equiv,rtl,structure,crossings,macros,grid,routing,antenna,power,ir,drc,lvs --out build/signoff/g160-layout
    PASS  power        4 of 4 items passed, 203 s
    PASS  routing      6 of 6 items passed, 250 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  rtl          7 of 7 items passed, 335 s
    PASS  lvs          11 of 11 items passed, 370 s
    PASS  drc          3 of 3 items passed, 1417 s
    figures: synth_cells=34087 wire_length_um=2.5217e+06 power_mw=54.072
    SIGNOFF PARTIAL txseq_160 (not signed off): 13 passed; not run: lock, design, bench, ...

The size, structure, grid, antenna, equivalence, crossings and macros checks
passed as well. The equivalence check of the routed netlist against the RTL
proved all but 178 of 23,943 compare points, which rest on 20,000 random
cycles.

The figures of the trial route are given below against release 1.1 (run
010). The grade's feed points, computed from this DEF, equal release 1.0's.

==========================================  ==================  ==================
Figure                                      Release 1.1 (010)   Trial route (012)
==========================================  ==================  ==================
Setup slack func, slow / typ / fast (ns)    +0.579 / +1.702     +0.212 / +0.944
                                            / +2.160            / +1.360
Hold slack func, slow / typ / fast (ns)     +0.249 / +0.162     +0.254 / +0.163
                                            / +0.101            / +0.099
Setup slack shift, slow (ns)                +2.073              +1.508
Register clock skew, port skew (ns)         0.343, 0.081        0.184, 0.067
Clock-pin slew, typical corner              107 ps              55 ps
Clock latency, slow                         \-                  1.771 ns
Wire length                                 2.55 m              2.52 m
Power of the workload                       47.1 mW             54.1 mW
Static drop, 120 um straps                  0.072%              0.114% (1.36 mV)
DRC with the extra rules, LVS               0, clean            0, clean
==========================================  ==================  ==================

The project's own checks passed on the trial route as well
(``make -k g160-own-checks``)::

    scan_chains: PASS, 7415 flops in 9 chains of 916 916 916 916 916 915 915 915 90
    scan_shift: PASS, 9 chains of up to 916 flops, 2876 shifts, 18478 samples
    clock_tree: PASS at typ, utilization 0.505, register skew within 300 ps
    sample_path: PASS, 193 bits through 386 clk flops, two per bit

Once the bench passed at every period (commit 102df0f), the grade's
function checks were run on the patched RTL and on the trial route's
netlist at 6.25 ns::

    signoff run signoff/txseq_160.toml --only bench,gatesim,coverage,mutants --out build/signoff/g160-function
    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 173 s
    PASS  gatesim      24 of 24 items passed, 180 s
    figures: bench_law_cycles=320 ... bench_workload_end_ns=86169 bench_mask_law_cycles=320

Coverage (99.9% of lines, 98.8% of branches) and mutants (97% of all, 85%
of control, survivors 26, 94, 97 and 104) equal release 1.1's. The law
period stays 320 cycles, now 2.00 us.

The drop is above the plan's estimate of 0.08%. Its worst point on VDD lies
in the north half of the table channel (721, 941 um), on a clock buffer, and
it stays far below the 3% limit. The worst setup path is ``pul_ready`` into
``u_law.queue[1][9]``: 1.41 ns
inside the block, with its capture clock 0.18 ns before the mean arrival
behind the law drain's clock gate. Hold is at its 0.1 ns repair margin on
the fast corner.

6. Still open
=============

- At commit 6237d06 the bench still failed ``+test=apb`` at 6.25 ns (review
  finding G1). With the changed bench the grade's function checks pass at
  6.25 ns (above), but they ran on the trial route, not on a signed-off
  layout.
- The derated overflow beside strip 3 stays. Detailed routing of the trial
  cleared it without a violation, so it is watched, not fixed.
- Setup after routing is +0.21 ns on ``pul_ready``, the tightest group, and
  hold sits at the repair margin of 0.1 ns. Both are expected to hold
  through sign-off, since the trial route's flow and sign-off figures agree.
- No RTL change was found necessary.
- Detailed routing and sign-off are expected to need the grade's own feed
  points file (equal to release 1.0's), its views with the LEF pin
  comparison, and the engine-count runs at 6.25 ns. The own checks already
  pass on the trial route.
