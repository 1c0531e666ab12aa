Floorplan sized from the final revision
=======================================

The second pass sizes every partition and the top outline from the final
revision, the RTL of commit 32d5b24 with ``eco/bend_filter.patch`` applied, by
the method of the specification's "Floorplan" section. An accumulator's core
is its standard-cell area over 0.62 plus its SRAM area, the pairing's core is
its area over 0.60, all five partitions are equally high, and the outline is
1.8 times as wide as it is high. The base revision is placed on the same
floorplan. Figures are at the SS corner with placement parasitics unless a
table says otherwise.

Partitions
----------

We take the standard-cell area of the placed netlist, scan flops, taps and the
placement's repair buffers included, because that is the area the floorplan
check holds to the target. Sized from synthesis alone (3,320 um2 of cells),
the accumulator would have been 77% full once placed.

============  ========  ===========  ==============  ===========  ===========
level         revision  synthesis    after scan      placed       placed
                        cells        swap and taps   cell area    utilization
============  ========  ===========  ==============  ===========  ===========
kf_accum      final     22,310       3,814.8 um2     4,142.7 um2  62.0%
kf_accum      base      20,153       3,520.6 um2     3,831.1 um2  57.3%
kf_pairing    both      36,842       7,179.5 um2     7,569.7 um2  58.8%
============  ========  ===========  ==============  ===========  ===========

The sizes came from trial placements before this pass's last flow changes: a
final-revision accumulator placed 4,140.5 um2 of cells, which over 0.62 plus
the 16 SRAMs (3,745.3 um2) asks for 10,423.5 um2 of core, and the pairing
placed 7,725.1 um2, which over 0.60 asks for 12,875.2 um2. The pairing now
places 2% less, because repairs may size the scan flops and need fewer
buffers, so it lands at 58.8%. The base accumulator is 4.7 points under the
final one rather than the six that the specification expects, because the bend
filter adds about 2,200 cells here and not 6,000.

The common core height H follows from the outline. With the partition widths
10,423.5 / H and 12,875.2 / H, 1.08 um pin margins on every die, 16 um
corridors on the 2.16 um grid (16.2 um) and the strips of the top, a 1.8 to 1
outline gives H = 178.2 um, 660 rows.

==========  =================  =================  ==================
level       core (um)          die (um)           core area
==========  =================  =================  ==================
kf_accum    58.536 x 178.2     60.696 x 180.36    10,431.1 um2
kf_pairing  72.252 x 178.2     74.412 x 180.36    12,875.3 um2
==========  =================  =================  ==================

Accumulator slices
------------------

The eight column slices stay as planned: each SRAM pair faces its pin edges
across the column's gap, the inner bank mirrored and the outer bank R0, two
slices abreast in four rows. The rows stand 30.24 um apart (2.24 um between
SRAMs), and every SRAM sits on the 2.16 um grid so that its M4 pins lie on M4
tracks. The stack is 118.72 um high and centred, which leaves about 30 um of
full rows above it for the input stage and below it for the peak stores.

Each SRAM brings 208 pins on its M4 edge, 144 of them signals and 64 the tied
write mask. We placed and globally routed the final revision with six gap
widths on a 58.212 by 176.85 um trial core.

=======  ===============  ==============  ===========  ===========
gap      route overflow   layer demand    WNS placed   WNS global
(um)     (tracks)                         (ps)         route (ps)
=======  ===============  ==============  ===========  ===========
3        1,126            44.0%           -1.1         -22.5
4        90               41.7%           -3.8         -12.7
6        16               37.9%           +2.6         -10.7
8        1                36.8%           +1.4         -0.8
10       24               37.8%           +7.4         -36.4
12.38    17               35.9%           -8.2         -10.6
=======  ===============  ==============  ===========  ===========

Demand and overflow rise below 6 um and are flat above it, so the gap is 6 um.
Note that global routing doesn't model pin access, which only detailed routing
will show. The SRAM read paths kept their slack at 6 um (+23 ps against +30 ps
at 12.38 um). The width that the narrow gaps free, 13.1 um, lies as two 6.5 um
strips of rows along the core's west and east edges beside the SRAMs' back
edges. So 62% is reached with the slices, and no compromise was needed.

Top outline
-----------

West to east the top holds the stub-buffer strip, the four accumulators and
the pairing with channels between them, and the output strip. The stub-buffer
strip holds the stub input, both stub buffers, the broadcast's hold logic and
the readout bus's first stage. Their placed area with the shifting-queue
buffer of commit f4d6ef0 is 4,983.5 um2, which at 60% over the 216.81 um core
height needs 38.31 um of rows, plus the 3 um keep-out to ``u_accum0``. The
output strip holds the candidate registers and the readout bus's second stage
(223 um2) beside their pins, at about 45% of its rows.

=====================  ============  =====================================
item                   width (um)    note
=====================  ============  =====================================
west strip             41.31         38.31 um of rows, 3 um keep-out
partitions             4 x 60.696,   on a 0.432 um grid
                       74.412
channels               4 x 6.264     6 um, rounded up to the grid
east strip             8.046         what the outline leaves
=====================  ============  =====================================

The height is the 16.2 um south corridor, the partitions' 180.36 um and the
north corridor. The partition height was solved with the stub buffer of the
time, whose strip was 34.2 um wide. The new buffer widened the strip by 7 um,
and rather than reshape the partitions we let the north corridor take the
height that the 1.8 to 1 outline then leaves, 20.25 um. The global route below
shows that the north corridor needs it.

The die is 394.146 by 218.97 um (1.8000 to 1), the core 391.986 by 216.81 um.
The specification's estimate was 455 by 252 um, from 64,000 instances per
accumulator. Placed, an accumulator holds about 30,500 cells.

==========  =====================  =====================
partition   lower left (um)        upper right (um)
==========  =====================  =====================
u_accum0    42.768, 17.28          103.464, 197.64
u_accum1    109.728, 17.28         170.424, 197.64
u_accum2    176.688, 17.28         237.384, 197.64
u_accum3    243.648, 17.28         304.344, 197.64
u_pairing   310.608, 17.28         385.02, 197.64
==========  =====================  =====================

How the top got there
---------------------

The first placement on this outline, with the stub buffer's 80-way read mux,
missed by 476 ps and did not route: the global route overflowed by 1.1 million
tracks, with 27.7% of the die over capacity. Besides the mux, the stub
buffers' logic had spread out of the west strip along the north corridor,
because synthesis named only the registers after their module and the strip's
guide held nothing else. At the cut between ``u_accum0`` and ``u_accum1``,
1,075 nets crossed the 16 um corridor, 651 of them between cells that had no
module name. Synthesis now keeps the stub input and buffer modules, so their
cells carry the module's path and the guide holds them.

With the shifting-queue buffer and the guide, the top missed by 82 ps and the
overflow fell to 11,969 tracks. The strip's rows were 75% full and the buffer
paths long, and the north corridor's M4 tracks were 91% used at the
``u_accum1``/``u_accum2`` cut. The strip was then re-derived at 60% and the
north corridor widened to 20.25 um.

Two port paths then led: ``cand_last`` and ``scan_out``. The candidate
registers were pulled into the south corridor by their counters, so the
candidate and readout port registers now have guides beside their pins, with
the inverters that synthesis puts before their pins. Every scan chain ends in
the pairing, so ``scan_out`` now leaves under it. Repairs may also size the
scan flops now, which are otherwise held by the synthesis dont-use list.

That step also showed that keeping every module in synthesis had broken the
top's constraints there: a kept module's cells are named ``u_apb/request*``,
and the APB crossing's bounds matched nothing, so synthesis timed the crossing
as a plain path and took the clock as missed by 311 ps. Only the two modules
that the guides need are kept now, and synthesis matches every exception but
the two lockup latches, which the scan stitch adds later. The top built from
that netlist is slower than the one before it.

=====================================  ======  =========  ========  =========  ========
top, base revision                     strip   north      WNS (ps)  TNS (ps)   overflow
                                       (um)    corridor
=====================================  ======  =========  ========  =========  ========
read mux, guide holds registers only   34.2    16.2       -475.7    -138,167   1,122,290
shifting queue, guide holds its logic  34.2    16.2       -82.4     -22,107    11,969
strip at 60%, north corridor 20 um     41.31   20.25      -33.3     -90        1,257
port registers at pins, sizable scan   41.31   20.25      -72.9     -2,793     7,398
flops, crossing bounds in synthesis
=====================================  ======  =========  ========  =========  ========

Results
-------

These are the figures of the flow as it now stands. The whole flow of both
revisions and all three levels through global route, views included, took
between 98 and 194 s in two jobs of four threads. A top's placement takes
about 30 s and its global route about 20 s.

==========  ========  ======  ===========  ========  =========  ========  ==========  ========
level       revision  cells   utilization  WNS (ps)  TNS (ps)   hold      WNS global  overflow
                                                                (ps)      route (ps)  (tracks)
==========  ========  ======  ===========  ========  =========  ========  ==========  ========
kf_accum    base      28,152  57.3%        +22.3     0          +18.8     +20.2       9
kf_accum    final     30,527  62.0%        +18.2     0          +15.7     -0.7        17
kf_pairing  both      42,521  58.8%        +25.4     0          +17.0     +24.3       1
ankaa_kf    base      42,366  23.8%        -72.9     -2,793     +35.3     -90.1       7,398
ankaa_kf    final     42,961  24.0%        -157.8    -190,417   +3.5      -136.6      16,178
==========  ========  ======  ===========  ========  =========  ========  ==========  ========

Hold is with ideal clocks, before any tree. The global route keeps a quarter
of every layer for the detailed router. Both partitions route with a handful
of overflowing edges. At the top the overflow lies where the west strip meets
the north corridor (x 20 to 60 um) and in the strip itself, which hold 80% of
the crowding that the router reports.

The corridor check of the design review (DR-12) counts the nets whose global
routes cross a cut in the middle of each channel. The broadcast reaches the
four copies by separate buffered branches, so at its west end the north
corridor carries about 625 net crossings on M2, M4 and M6 where the plan
counted 377 nets.

==========================  =========  =========  =========
cut (base revision)         M4 tracks  M6 tracks  M2 tracks
==========================  =========  =========  =========
north, x 106.6 um           58%        46%        42%
north, x 173.6 um           68%        59%        58%
north, x 240.5 um           55%        44%        40%
south, x 240.5 um           70%        53%        48%
south, x 307.5 um           66%        52%        44%
==========================  =========  =========  =========

The north corridor has 421 M4 and 316 M6 tracks at 20.25 um, and the south
corridor 337 and 253 at 16.2 um. The final revision differs by at most two
points.

The early sign-off run (``signoff run ... --early`` on each placed DEF, the
final revision through a copy of each configuration that points at the final
views) gave SIGNOFF PARTIAL at all six levels, with lock, placement (taps),
exceptions, constrained and sdc passing. Each took 2 to 3 minutes.

Paths for the RTL
-----------------

The partitions meet the clock in both revisions. The top does not, and its
result swings by 100 ps between netlists that differ only in the partitions'
timing views, because a few structures sit at the edge of the period:

* The stub buffers' pop. Each stream's pop needs both heads (``both_last``)
  and the hold flag, and drives the shift of all 80 entries and the four
  broadcast copies' valid flags in the same cycle. The two queues stand 100 um
  long each, north and south of the stub pins. Final revision:
  ``u_outer_buffer.entry[49]`` to ``u_inner_buffer.entry[17]`` at -111.7 ps
  (4,541 ends), and to ``u_broadcast.bc_inner_valid[3]`` over ``u_accum3`` at
  -147.7 ps.
* Port registers with other loads. ``u_cand.cand_valid`` and ``cand_last``
  also feed the register file's counters in the south corridor, and the
  repair's buffer tree puts the pin behind them: ``cand_valid`` at -157.8 ps
  in the final revision, although register and inverter stand at the pin.
* Peak ready to the west partitions. The peak slices stand near the pairing,
  and a partition's ready input leaves only about 228 ps outside it:
  ``u_accum0/peak_inner_ready`` at -72.9 ps in the base revision. Guides
  that held each partition's slices under it made the top worse in both
  revisions (-260.6 and -177.7 ps, in the stub buffers and the register
  file's sum), so they were not kept.
* The register file's ``truncated_sum``, an 18-level ripple adder of the
  slices' truncation counts: -61.5 ps in the base revision.
* The partition reset. One register drives the ``rst`` pins of all five
  partitions, whose own reset trees take 448 ps, so it has 224 ps to reach
  pins 117 to 177 um away. It missed by 36.7 ps before the scan flops could
  be sized.

Not run or unchecked
--------------------

No clock tree, detailed route or hold repair was run, so the hold figures
and the global-route slack are early. The accumulator's 6 um gaps are judged
by global routing only. A random seed was not varied, and the top's spread
of results suggests it should be before its figures are compared.
