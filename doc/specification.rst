Ankaa-KF specification
======================

Ankaa-KF is the kink finder of the Level-1 track-trigger processor. For every
event it takes the stubs of the inner barrel layers (1 to 3) and of the outer
layers (4 to 6), finds track segments in each set with a Hough transform, and
looks for an inner and an outer segment that meet in phi at one of four kink
radii but differ in curvature. Each such pair leaves as a 96-bit candidate to
the track fitter. The voting follows the Hough transform described in
*Level-1 Track Finding with an all-FPGA system at CMS for the HL-LHC*, section
"TMTT algorithm", with 32 curvature columns over 64 phi bins.

The block is built in ASAP7 and runs at 1.443 GHz (693 ps), which is 36 times
the 40.08 MHz bunch clock. A new event arrives every 648 cycles, or 18 bunch
crossings. The processor carries six of these blocks and the system 162. In
the processor floorplan we sit between the stub router to the west and the
track fitter to the east, and the readout block's bus to the DAQ serializer
passes through our slot.

Ports, formats, registers and reset outcomes are given in the Ankaa-KF
interface, and we do not repeat them here. Every size in this document is a
planning estimate. Measured figures are kept with the layout runs.

Hierarchy and data flow
-----------------------

The design has three levels. The two partitions are hardened and placed as
blocks at the top.

==============================  ============  ==================================================
instance                        module        contents
==============================  ============  ==================================================
(top)                           ankaa_kf      input registers, stub buffers, broadcast, readout
                                              bus stages, peak slices, candidate registers, APB
                                              slave and register file
u_accum0 to u_accum3            kf_accum      eight curvature columns each, 16 SRAMs, vote
                                              pipelines, scan, peak stores
u_pairing                       kf_pairing    outer peak list, 128 comparators, best-match
                                              select, end-of-event token
==============================  ============  ==================================================

Data flows west to east. Stubs enter on the west edge, are registered and
buffered at the top, and are broadcast along the north corridor to all four
accumulators. Inside an accumulator the flow turns south: stubs come in on the
north edge, fan out to the columns, and leave as peaks on the south edge. The
peaks run east along the south corridor to the pairing partition, and its
candidates leave on the east edge. The readout bus runs west to east in the
north corridor and has no logical connection to the rest of the block.

Accumulator partition
---------------------

Each ``kf_accum`` owns ``COLUMNS`` curvature columns (eight in this design)
and two banks per column, one for inner stubs and one for outer stubs. A bank
is a ``fakeregfile_64x64`` behind ``kf_bank_ram``, with one word per phi bin.
The four instances share one netlist, so each learns its place from the
two-bit tie-off ``part_id``. For each stub the partition forms its base
curvature term once with one multiplier, and each column adds its own
constant by shift and add. The result gives the stub's bin in that column, or
no vote when it falls outside the 64 bins. The arithmetic is exact and is
given in the Ankaa-KF interface, section "Hough voting".

Vote pipeline
~~~~~~~~~~~~~

A vote is a read, merge and write of one word. The SRAM samples the read
address on one edge, returns the word 218 ps later (240 ps with the 10% derate
we put on its typical-only model), and the merged word is written on the next
edge. Every bank takes one vote a cycle, also when consecutive votes hit the
same cell.

That case is the hazard. Take two stubs in consecutive cycles that both land
in bin 17 of one column. The second read happens on the same edge as the
first write, and the SRAM then returns the old word, so the first vote would
be lost. We therefore hold every merged word, with its address, in a
forwarding register, and select it in place of the read data when the
addresses match. The forwarding register, the bypass mux and the merge form a
loop that must close in one cycle. The path from the SRAM read pins through
the mux and merge to the write pins has::

   693 - 21 (setup uncertainty) - 240 (read access) - 55 (write setup) = 377 ps

for logic and wire. The merge logic must sit at the SRAM pin edge to fit, and
the floorplan is built around that (see "Floorplan"). The SRAM figures come
from a typical-only model, so this budget is an estimate.

Scan and clear
~~~~~~~~~~~~~~

When ``bc_last`` reaches the banks, 64 scan operations follow the last vote
through the same pipeline, one bin a cycle in ascending order, with all
columns in step. A scan operation reads the word, tests its layer count
against the stream's threshold and writes zero. Because it uses the same
forwarding, a vote on bin 0 directly before the scan of bin 0 is still
counted. Scanning and clearing end 64 cycles after the last vote, and the
next event's first vote can follow the last scan operation.

After a core reset the banks hold unknown data or half an event's votes. They
run one clear pass of 64 cycles that only writes zero, with no peak test and
no done beat, and the partition reports ``accum_busy`` until it is over.

Peak stores
~~~~~~~~~~~

Peaks are kept in scan order, at most 8 outer and 16 inner per partition and
event. Later peaks are dropped and counted on the done beat. Outer and inner
peaks leave on separate ports, each with its own ready, so the pairing can
take all outer peaks before any inner peak. Each store holds two events of
capped peaks. A slot is taken when a scan starts and freed when its done
beat leaves. While both slots of either store are in use the partition
asserts ``accum_busy``, which holds the broadcast, so a scan never has to
wait for the pairing.

Pairing partition
-----------------

The pairing keeps the outer peaks of an event in a 32-entry list, in four
groups of eight, one group per accumulator. Fixing each partition's group
makes truncation and tie-breaks independent of arrival order. Each outer peak
is projected to the four kink radii as it is loaded. The list is
double-buffered: the next event's outer peaks load into the second bank
while the current event's inner peaks are checked, and the outer ports are
held only when both banks are in use.

Events are handled in order. The inner ports are held until the current
event's outer list is complete (all four outer done beats). Then one inner
peak a cycle is projected to the four radii and compared with each list
entry at each radius, which takes 32 x 4 = 128 comparators. A pair matches
at a radius when the phi residual is within the tolerance and the curvature
columns differ by at least the programmed minimum. The best match has the
smallest residual, and ties go to the lower radius and then to the lower
entry. Each inner peak gives at most one candidate.

After the four inner done beats, an end-of-event token enters the same
pipeline behind the last inner peak and leaves as ``cand_last``. It cannot
overtake a candidate of its own event, because it never leaves the pipeline
order.

Top level
---------

Stub input and buffers
~~~~~~~~~~~~~~~~~~~~~~

Both stub streams are registered at the west pins together with
``stub_last`` and ``stub_event``, and each stream is written into its own stub
buffer. The router may spread an
event's stubs to the very end of its 648-cycle slot, so the next event's stubs
can arrive in the cycle after ``stub_last``. The banks are still scanning
then, and the buffers take those stubs.

The size follows from the scan. The broadcast holds for 64 cycles after each
event's end, and in that time a stream can deliver at most 64 stubs, so the
backlog never exceeds 64. It drains in the stream's idle cycles, and every
slot has at least 648 - 512 = 136 of them. We add one entry for the event's
end and round up to 80, which leaves 15 entries for a short ``accum_busy``
hold. When a buffer is empty a stub passes through in one cycle.

Each buffer is a shifting queue whose first entry is the head. A pop moves
every occupied entry one place forward and a push writes the first free
entry after that move, so an entry only ever takes its neighbour or the
input. A register file with an 80-way read mux was tried first and missed
the clock by 471 ps after placement (run R02), because the mux spreads over
the whole west strip. The queue costs more clock edges while a backlog
drains, and the entries' clock gates open only for entries that move or are
written. The drop
rules for traffic beyond these limits are in the Ankaa-KF interface, section
"Event framing".

Broadcast
~~~~~~~~~

Each buffer drains one entry a cycle on its own until both heads are an
event's end. The two ends then leave together as ``bc_last`` with the event
tag, and the broadcast holds for 64 cycles while the banks scan. It also holds
while any partition asserts ``accum_busy``. The broadcast is registered once
beside the buffers and once more in four copies, each in the north corridor
over its partition's stub pins, with only wire between the two stages. With a
single stage the pop decision had to cross the die within the cycle, and the
final revision's top missed by 117 ps (run R05).

Readout bus
~~~~~~~~~~~

The 272-bit readout bus passes through two register stages, the first at the
``daq_in`` pins on the north end of the west edge and the second at the
``daq_out`` pins on the north end of the east edge. Neither stage has a reset.
The bus has no ready, so a reset that held it at zero would replace the
readout block's data with zero words and nothing would flag the loss. It passes data
whenever ``clk`` runs, also while ``rst_n`` is asserted.

Peak slices and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight peak ports passes two register slices in the south
corridor, one under its partition and one beside the pairing, so that no
valid or ready wire crosses the corridor within a cycle. A single slice
beside the pairing left ``peak_inner_ready`` 73 ps short at ``u_accum0``
(run R03). Each slice registers ``ready`` as well (a two-entry skid buffer),
so a port still moves one beat a cycle. The top adds the truncation counts of
the done beats into ``TRUNCATED``. Candidates get one more register stage
beside their pins on the east edge, and every ``cand_last`` is counted into
``EVENTS`` from a copy of that register, so the pin registers drive only
their pins.

APB and register file
~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk`` and hands each access to the register file on
``clk`` by a four-phase request and acknowledge through ``kf_sync``. The
address, data and outcome are held stable while the other side samples them,
so the request and acknowledge synchronizers are the only crossings between
the two clock domains. The
``clk`` end of the handshake is reset by ``presetn`` synchronized into
``clk``, not by ``rst_n``. It decides in one place whether an access is
performed or refused and returns the outcome with the acknowledge, and
``pready`` stays low until then. A short core reset therefore cannot leave the
APB side reporting one outcome while the core did the other.

The register file keeps control, status, counters and the pairing parameters.
It forwards the partition registers to all four accumulators over ``cfg_*``
and drives the pairing parameters to ``kf_pairing`` as static ports.
Configuration is written only while the block is idle, and ``CTRL.ENABLE``
takes effect at an event boundary. The register map and the refusal rules are
in the Ankaa-KF interface, sections "Registers" and "APB".

Latency and throughput
----------------------

The trigger's budget from ``stub_last`` to the event's first candidate is 90
cycles, without contention. Our budget is 83 cycles:

====================================================  ======  =========================================
step                                                  cycles  what sets it
====================================================  ======  =========================================
top input register, empty stub buffer, broadcast      3       one register each, at the top
partition input, curvature product, bin               3       input register, multiplier, column add
64 scan operations behind ``bc_last``                 64      one bin a cycle
last scan read and merge                              2       SRAM read, threshold test
peak store and partition output                       2       store write, output register
south corridor slice, pairing input and list load     2       slice register, list write
inner projection, compare, best-match select          5       projection, 128 residuals, select tree
candidate output registers                            2       pairing output and east pin register
total                                                 83
====================================================  ======  =========================================

That was the plan's budget with 7 cycles (4.9 ns) of margin. The design as
built uses 6 of them, and the bench measures 87 cycles for an event whose
first inner peak checked has a match (runs B01 and B02):

============================================================  ======
step added to the plan's table                                cycles
============================================================  ======
second broadcast stage beside the buffers (timing, R05)       1
second slice on every peak port (timing, R03)                 1
accumulator, ``bc_last`` to the done beat (72, not 71)        1
pairing, ready of the held inner ports after the outer list   1
============================================================  ======

The whole scan is always in the path,
even when the first inner peak sits in bin 0, because the pairing starts on
inner peaks only after all four outer done beats, which follow the last scan
operation. Without contention means that the stub buffers are empty when
``stub_last`` arrives. That holds when the previous event ended at least 64
cycles earlier. A full backlog of 64 entries can add up to 64 cycles, and we
count that as contention.

The table holds only when the first inner peak that the pairing checks has
a match and no partition still has outer peaks to send when its scan ends.
Inner peaks are checked one a cycle, partition 0 first and each partition
in scan order, so every inner peak without a match ahead of the first
matched one adds a cycle. A partition sends one outer peak a cycle, so
outer peaks found in the last few bins hold back its done beat, and with
it the outer list. With the caps of 16 inner and 8 outer peaks a partition,
the worst legal event takes 87 + 63 + 8 = 158 cycles, 68 over the budget.
The block meets the 90-cycle budget only while the two terms together are
at most 3. The Ankaa-KF interface, section "Latency", gives the rule and the
directed events that measure it (runs B02 and R18).

The limit cannot be met for every legal event within the plan's rates,
whatever the pairing does. The peak ports carry one peak a cycle, so when
one partition keeps its 16 inner peaks in bins 62 and 63 and only the last
of them matches, that peak cannot reach the pairing before about 92 cycles
after ``stub_last``. Checking more inner peaks a cycle, or holding the inner peaks
in a list and streaming the outer peaks through it, would need two to five
times the pairing's comparators and would not fit its frozen box, and it
would still leave this case near 100 cycles. Design review item DR-13 lists
the changes that were examined.

The block takes one event every 648 cycles. The banks are busy for at most
512 votes plus 64 scan operations, 576 cycles, which leaves 72 cycles in every
slot. The pairing needs at most 64 cycles per event for inner peaks (16 from
each partition) and overlaps the next event's outer load, so it is never the
limit.

Clocks, resets and test
-----------------------

``clk`` drives all core logic, both ports of every SRAM and the readout bus.
``pclk`` (100 MHz, asynchronous) drives only the APB slave. Both clocks run
in the shift mode as well.

``rst_n`` and ``presetn`` are asynchronous inputs. Each is synchronized in
its own domain with ``kf_sync``, and ``presetn`` is synchronized into ``clk``
as well for the handshake. The synchronized ``rst_n`` is registered once for
the top's logic and once more to give the partitions' ``rst``. Flops are
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Wide data registers qualified by a valid may go without a reset, and the
readout bus stages have none.

Clock gates are instantiated through ``kf_clock_gate`` on register groups
with an enable: the bank pipelines between events, the outer lists, the peak
stores, the stub buffers and the configuration registers. The gates' test
enable is ``scan_en``. The wrapper ORs the synchronous reset into the enable, because a
gated flop would otherwise see no edge during reset and keep an unknown value.

The design has full scan with 16 chains. Each chain starts with the top's own
segment and then runs through ``u_accum0`` to ``u_accum3`` and ``u_pairing``
to ``scan_out``. Chains are stitched by location after global placement. The
SRAMs are not written while ``scan_en`` is high, so shifting leaves their
contents alone.

Targets
-------

============================  ==============================================================
item                          target
============================  ==============================================================
corner                        SS, 0.63 V, 100 C with 5% OCV, hold also at FF
core clock ``clk``            693 ps (1.443 GHz)
APB clock ``pclk``            10 ns, asynchronous to ``clk``
modes                         ``func``, and ``shift`` with both clocks at 5 ns (200 MHz)
clock uncertainty             setup 21 ps, hold 8 ps
stubs (input)                 277 ps, leaving 395 ps for the pin-to-register path
candidates (output)           312 ps, leaving 360 ps from the register to the pin
readout bus (each way)        347 ps, leaving 325 ps inside the block on each side
APB (each way)                4 ns, leaving about 6 ns of the 10 ns period
scan ports                    40% of the period (277 ps in ``func``, 2 ns in ``shift``)
port registers                clocked within 30 ps of the mean clock arrival
latency                       at most 90 cycles from ``stub_last`` to the first candidate
event interval                one event every 648 cycles, sustained
starting utilization          62% accumulator, 60% pairing, with the final RTL
threshold voltage             SLVT at most 25% of each level's instances, LVT primary
static IR drop                3% per rail, 1.0% per partition and 2.0% at the top
routing layers                partitions M1 to M6, top signals to M7, power on M8 and M9
floorplan                     frozen at RTL freeze, identical for both revisions
============================  ==============================================================

Port budgets count from the mean clock arrival at the port registers, so
clock latency cancels as long as those registers are clocked close to the
mean. The margin after a budget is the period less the budget and the 21 ps
setup uncertainty.

Floorplan
---------

The outline is a rectangle of 394.1 by 219.0 um, 1.8 to 1 east-west. The
plan's first estimate was about 455 by 252 um, from 58,000 instances for each
accumulator; synthesis gives far fewer, so the outline is sized from the
final revision's synthesis as the plan's method says (run R03, recorded in
runs/floorplan.rst)::

   north | north corridor 20.3 um: readout bus stages, stub broadcast                |
         +------+--------+--+--------+--+--------+--+--------+--+---------+-----+
   west  | stub | accum0 |  | accum1 |  | accum2 |  | accum3 |  | pairing | out |  east
   pins  | buf  | 60.7 x |  |        |  |        |  |        |  | 74.4 x  | reg |  pins
         | 41um | 180.4  |  |        |  |        |  |        |  | 180.4   | 8um |
         +------+--------+--+--------+--+--------+--+--------+--+---------+-----+
   south | south corridor 16.2 um: peak slices, cfg bus, APB slave, register file   |

Partition sizes
~~~~~~~~~~~~~~~

We size a partition as its standard-cell area over the target utilization
plus its SRAM area. Utilization is standard-cell area over core area less
macro area, and the cell area is that of the placed netlist, with scan flops,
taps and repair buffers, because that is what the floorplan check holds.

=============  ==================  ======  ============  ============
partition      placed cell area    target  core (um)     die (um)
=============  ==================  ======  ============  ============
kf_accum       4,140 um2 (final)   62%     58.5 x 178.2  60.7 x 180.4
kf_pairing     7,725 um2           60%     72.3 x 178.2  74.4 x 180.4
=============  ==================  ======  ============  ============

The accumulator core is 4,140 / 0.62 plus 3,745 um2 of SRAMs, 10,424 um2.
All five partitions share one height, which follows from the 1.8 to 1
outline: with the strips, the 6.3 um channels and the corridors, the core
height is 178.2 um. The base revision fills the accumulator to 57.3%, 4.7
points under the final one rather than the six the plan expected, because the
bend filter adds about 2,200 cells and not 6,000. The west strip is 41.3 um,
sized from the stub buffers at 60%, and the north corridor takes the 20.3 um
that the outline leaves, because at 16 um its M4 tracks were 91% used in
global route.

The plan's estimate for reference: 64,000 instances of 0.14 um2 over 0.62
plus the SRAMs gave 83 by 220 um for an accumulator, and 55,000 over 0.60 gave
58 by 220 um for the pairing.

Corridors and channels
~~~~~~~~~~~~~~~~~~~~~~

Each corridor is 16 um where a plain channel would be 12 um. The north
corridor carries the 272 wires of the readout bus and the 105 of the
broadcast, 377 east-west nets. The south corridor carries, at the pairing,
the eight peak ports (344 wires), the pairing parameters (58) and the scan
chains (16), 418 nets. The horizontal layers left for them are M4 and M6,
with 48 nm and 64 nm pitches. A 12 um channel has 437 such tracks, of which
these nets would take 86% and 96%. At 16 um there are 583 tracks and the use
falls to 65% and 72%, which also leaves room for the corridor registers. The
channels between partitions carry little and stay at 6 um.

Partition floorplans
~~~~~~~~~~~~~~~~~~~~

An accumulator is built from column slices. Each slice holds the column's two
SRAMs with their pin edges facing each other: the inner bank mirrored with
its pins east, the outer bank unrotated (R0) with its pins west. The column's
vote logic lies in the gap between them, so the 377 ps loop stays short on
both sides. Eight slices stand two abreast in four rows in the middle of the
partition. The four rows of 28 um SRAMs stand 30.24 um apart in a stack
118.7 um high, and the input stage sits above them with the peak stores
below. The gaps between facing SRAMs are 6 um: global route overflowed at 3
and 4 um and was flat from 6 um up (runs/floorplan.rst).

The pairing partition is sliced by list entry from north to south, about
6.9 um per entry. Each slice holds an entry's flops and its four comparators,
and the select tree runs down the middle.

Pins
~~~~

======================  ======================================================
edge                    pins
======================  ======================================================
west                    stub streams, ``stub_last``, ``stub_event``, ``daq_in``
east                    candidate stream, ``daq_out``
south                   ``clk``, ``rst_n``, APB, scan
accumulator north       broadcast (``bc_*``), ``accum_busy``
accumulator south       peak ports, ``cfg_*``, scan, ``accum_empty``
pairing south           peak ports, pairing parameters, scan
pairing east            candidates
======================  ======================================================

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route M1 to M6 and put their supply pins on M6. The top routes
signals up to M7 and uses M8 and M9 for its power straps, which join the
partitions' M6 pins. The static IR drop of the two levels adds, so the 3% per
rail is shared as 1.0% in each partition and 2.0% at the top. At 0.63 V that
is 6.3 mV and 12.6 mV. We count 1.5 mW per SRAM, so the 16 SRAMs of an
accumulator draw 24 mW, about 38 mA, on top of its standard cells.

LVT is the primary flavour. SLVT may be used on critical paths up to 25% of a
level's instances.

RTL freeze
----------

The RTL is frozen at commit c089344, both revisions (the final one is that
RTL with ``eco/bend_filter.patch``). The floorplan below was sized from the
final revision's synthesis at the starting utilizations (62% for an
accumulator, 60% for the pairing) and stays as it is for both revisions.
From here on, an RTL change needs a reason from a report, a review or a
failing test, and each one names it.

=======================  =====================================================
item                     frozen value
=======================  =====================================================
die                      394.146 x 218.970 um, 86,306.2 um2 (1.8 to 1)
core                     1.08 um inside the die on every side
``u_accum0`` to ``3``    60.696 x 180.360 um each, lower left corners at x =
                         42.768, 109.728, 176.688 and 243.648 um, y = 17.280
                         um, unrotated (R0)
``u_pairing``            74.412 x 180.360 um at (310.608, 17.280) um, R0
channels, corridors      6.264 um between partitions, a 41.31 um west strip,
                         an 8.05 um east strip, a 16.2 um south and a 20.25 um
                         north corridor
top pins                 ``daq_in`` and ``daq_out`` level with the north
                         corridor on the west and east edges (M2, M4 and M6 in
                         turn, 0.07 um apart); the stub streams below
                         ``daq_in`` and the candidates below ``daq_out`` (M4,
                         0.384 um); clock, resets, APB and scan inputs in the
                         middle 80 um of the south edge and ``scan_out`` under
                         the pairing (M5, 0.384 um)
partition pins           accumulator: ``bc_*`` on the north edge, peak,
                         configuration, status and scan pins on the south edge
                         (M5, 0.288 um); pairing: peak, parameter and scan
                         pins on the south edge (M5 and M3 in turn, 0.096 um),
                         candidates on the east edge (M4, 0.384 um)
SRAMs                    per accumulator, four rows of two column slices, rows
                         30.24 um apart from y = 30.24 um; in each slice the
                         inner bank mirrored (MY) and the outer bank unrotated,
                         their pin edges 6 um apart (``flow/kf_accum``)
power grid, partitions   M1 and M2 rails, M5 straps 0.12 um and M6 straps
                         0.288 um on a 5.4 um pitch, supply pins on M6
power grid, top          the partitions' grid plus M7 (0.544 um, 10.8 um
                         pitch), M8 (1.6 um, 10.8 um pitch) and M9 (1.6 um,
                         21.6 um pitch), with M7 straps on a 2.7 um pitch
                         over the partitions joining their M6 pins
=======================  =====================================================

The scripts that place all of this find the objects by query and are the
reference: ``flow/ankaa_kf/floorplan.tcl``, ``flow/kf_accum/floorplan.tcl``,
``flow/kf_pairing/floorplan.tcl``, ``flow/partition_grid.tcl`` and
``flow/ankaa_kf/grid.tcl``. The floorplan check (``make checked``) holds a
placed or routed database to them.

Sizes and the sizing parameter
------------------------------

The package parameter ``COLUMNS`` sets the curvature columns per accumulator.
It may range from 5 to 8, where the candidate's fields fill its 96 bits, and
is 8 here. It sets the curvature resolution, not the throughput, because
every column votes in parallel. Each column adds two SRAMs and a vote
pipeline, and column fields are ``clog2(4 * COLUMNS)`` bits wide.

=================================  ====================  ====================  ======
level                              planned (base)        planned (final)       SRAMs
=================================  ====================  ====================  ======
``kf_accum``, each of 4            58,000                64,000                16
``kf_pairing``                     55,000                55,000                0
``ankaa_kf`` own logic             25,000                25,000                0
total                              312,000               336,000               64
=================================  ====================  ====================  ======

These are planned instance counts. Synthesis results replace them when the
outline is frozen.

Revisions
---------

Two revisions are delivered on one floorplan. The base revision has no bend
filter. The final revision adds, in every bank's vote path, a check that the
stub's bend lies inside its column's window for its layer, with the windows
written over APB. It uses the bend field the stubs already carry and changes
no pin. It adds about 6,000 instances per accumulator, and the outline is
sized from it. The final revision is kept as a patch in ``eco/`` and built
beside the base. Both revisions use the same frozen outline, partition shapes
and positions, pins, macro placement and power grid.
