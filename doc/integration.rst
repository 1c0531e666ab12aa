Ankaa-KF integration notes
==========================

Ankaa-KF (top module ``ankaa_kf``) is a hard block of 394.146 by 218.970 um
in ASAP7 for the Level-1 track-trigger processor. It takes stubs from the
stub router on its west edge, sends candidates to the track fitter on its
east edge, and carries the readout block's 272-bit bus to the DAQ serializer
through its slot. Both revisions, base and final, share one outline, one pin
placement and one power grid, so the processor floorplan does not change
between them. The design is described in the Ankaa-KF specification, and
every port, format and register in the Ankaa-KF interface. These notes give
what the processor has to provide and what it can expect.

Pins
----

Signal pins sit on the west, east and south edges, and the north edge has
none. The table is written by ``flow/pin_table.py`` from the routed top of
the base revision (run R11, commit c6a1ea0). The final revision's top gives
the same table (run H01). Positions are pin centres from the lower left
corner of the block, and the pitch is the mean spacing over the bus.

================  ====  =====  ========  ====================  ===============  ============
port              pins  edge   layers    position (um)         mean pitch (um)  bit order
================  ====  =====  ========  ====================  ===============  ============
daq_in            272   west   M2 M4 M6  y 194.445 to 218.745  0.090            interleaved
stub_event        6     west   M4        y 157.020 to 158.940  0.384            bit 0 lowest
stub_last         1     west   M4        y 156.636             --               --
stub_outer_data   48    west   M4        y 138.204 to 156.252  0.384            bit 0 lowest
stub_outer_valid  1     west   M4        y 137.820             --               --
stub_inner_data   48    west   M4        y 119.388 to 137.436  0.384            bit 0 lowest
stub_inner_valid  1     west   M4        y 119.004             --               --
daq_out           272   east   M2 M4 M6  y 194.445 to 218.745  0.090            interleaved
cand_last         1     east   M4        y 157.596             --               --
cand_data         96    east   M4        y 120.732 to 157.212  0.384            bit 0 lowest
cand_valid        1     east   M4        y 120.348             --               --
scan_in           16    south  M5        x 177.660 to 183.420  0.384            bit 0 lowest
scan_en           1     south  M5        x 183.804             --               --
rst_n             1     south  M5        x 184.188             --               --
clk               1     south  M5        x 184.572             --               --
pclk              1     south  M5        x 184.956             --               --
presetn           1     south  M5        x 185.340             --               --
psel              1     south  M5        x 185.724             --               --
penable           1     south  M5        x 186.108             --               --
pwrite            1     south  M5        x 186.492             --               --
paddr             12    south  M5        x 186.876 to 191.100  0.384            bit 0 lowest
pwdata            32    south  M5        x 191.484 to 203.388  0.384            bit 0 lowest
prdata            32    south  M5        x 203.772 to 215.676  0.384            bit 0 lowest
pready            1     south  M5        x 216.060             --               --
pslverr           1     south  M5        x 216.444             --               --
scan_out          16    south  M5        x 344.940 to 350.700  0.384            bit 0 lowest
================  ====  =====  ========  ====================  ===============  ============

The readout bus pins take M2, M4 and M6 in turn, so their bits do not run in
index order along the edge. ``daq_in[i]`` and ``daq_out[i]`` stand at the
same height on opposite edges. The full port list is in the Ankaa-KF
interface, section "Top-level ports".

Clocks
------

``clk`` is the core clock (693 ps) and ``pclk`` the APB clock (10 ns) from
the board controller. In functional mode the two are asynchronous and need no
phase relation, because the only crossing between them is the APB handshake
inside the block. The core does not need ``pclk``, which may stop while no
access is pending.

The block has its own clock trees, so the processor's tree ends at the
``clk`` and ``pclk`` pins. The insertion delay from each pin to the top's own
registers is below (midpoint of early and late arrival, the flow's
extraction, ``make clock_report`` and ``make final.clock_report`` on the
layouts of run R22). The Liberty views carry the tree as the clock tree path
arcs of each clock pin, with the delay as a function of the slew at the pin.
The processor's tree must balance it against the neighbours' registers.

========  =====  ======  ===================  =========  =========
revision  clock  corner  registers (ps)       mean (ps)  skew (ps)
========  =====  ======  ===================  =========  =========
base      clk    SS      365.0 to 424.0       389.0      59.0
base      clk    FF      220.9 to 264.7       242.3      43.7
base      pclk   SS      116.8 to 119.5       118.0      2.7
base      pclk   FF      66.7 to 69.1         68.0       2.4
final     clk    SS      362.6 to 430.5       398.8      67.9
final     clk    FF      216.6 to 280.9       249.1      64.3
final     pclk   SS      105.3 to 107.3       106.4      2.0
final     pclk   FF      60.3 to 62.6         61.8       2.3
========  =====  ======  ===================  =========  =========

Some ``clk`` registers stand off the tree's balance on purpose. The
partitions' reset register ``partition_reset`` is clocked from the input of
its leaf buffer, two read-data registers of the register file have a clock
buffer of their own (both in flow/ankaa_kf/eco.tcl), and the routed repair
may move the clocks of a few late registers.

Inside each accumulator the SRAMs are clocked ahead of the registers, so
that their 50 ps write hold needs no buffers on the read-merge-write path.
The tree step asks for 40 ps. The routed trees give the SRAMs 20 to 22 ps
at SS, and the registers on the SRAMs' leaves come early with them, so the
registers of an accumulator spread over about 50 ps (run R18). In the base
accumulator the tree builder made the registers later rather than the SRAMs
earlier, so its insertion rose by about 45 ps, and in run R18 the base top,
which balances its own registers against the partitions' insertion, rose
from 362.5 to 471.7 ps at SS. In run R22 the base accumulator's registers
still come about 45 ps later than the final one's (249.6 to 301.9 ps
against 204.8 to 253.8 ps at SS), but the two tops lie within 10 ps of
each other.

The port budgets in the specification, section "Targets", count from the mean
arrival at the port registers, which the sign-off command holds within 30 ps
of that mean.

During scan shift both clocks run at 200 MHz. They must then be driven as one
clock, in phase, because the top's own chain segments hold flops of both
domains.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. They are independent,
and either may be asserted alone at any time. Both are asynchronous inputs
that the block synchronizes in its own domain, and both act synchronously
inside. The clock of a domain must therefore run while its reset is asserted.
``rst_n`` must be held for at least five ``clk`` edges and ``presetn`` for at
least three ``pclk`` edges. A shorter ``presetn`` pulse can reset the ``clk``
end of the APB handshake alone, and a pending access may then be performed
twice.

A core reset loses the events in flight without a ``cand_last``, drops stubs
uncounted while it lasts, and returns every register to its reset value,
``CTRL.ENABLE``, the configuration and the bend windows included. The block
must be configured again afterwards. An APB reset alone leaves the core
running with its configuration. The outcome of each reset in mid-traffic, and
of an access in the first cycle after it ends, is in the Ankaa-KF interface,
section "Resets".

APB and configuration
---------------------

Each access crosses into the ``clk`` domain by a four-phase handshake and
takes about 6 ``pclk`` cycles. The APB budgets are 4 ns each way. After a
core reset ``CTRL.ENABLE`` is 0 and every configuration register is 0. That
is not a working setting (a threshold of 0 makes every hit cell a peak), so
the block is brought up in this order:

#. Wait until ``STATUS.IDLE`` reads 1.
#. Write ``THRESH``, ``BIN_ORIGIN``, ``BIN_SHIFT``, ``Q_STEP``, ``RADIUS0`` to
   ``RADIUS3``, ``TOLERANCE`` and ``MIN_DCURV``, and in the final revision
   the bend windows that are to be narrower than their reset value.
#. Set ``CTRL.ENABLE``.

The block then discards both streams up to and including the next
``stub_last``, so the first event it processes is the one after that. To
change the configuration later, clear ``CTRL.ENABLE``, wait for
``STATUS.IDLE`` (the current event finishes through its ``cand_last``), write
and set ``CTRL.ENABLE`` again. A configuration write while ``STATUS.IDLE`` is
0 ends with ``pslverr`` and changes nothing.

The bend windows of the final revision reset to pass every bend, so the
final revision behaves as the base one until they are written. Their
register map is in the Ankaa-KF interface, section "Bend filter (final
revision)".

Readout bus
-----------

The readout bus has nothing to do with the kink finder. It passes through
two register stages in the north corridor. The first stands beside the
``daq_in`` pins on the west edge and the second beside the ``daq_out`` pins
on the east edge, with the wire across the block between them. ``daq_out``
follows ``daq_in`` by exactly two ``clk`` cycles, so the readout path to the
serializer is two cycles longer than it would be without our slot. Every
word is passed, since the bus has no valid or ready inside the block.

Each side has a budget of 347 ps outside the block. On the input side it
runs from the readout block's clock edge to our ``daq_in`` pins, and on the
output side from our ``daq_out`` pins to the serializer's capturing edge,
its setup included. That leaves 325 ps inside the block on each side after
the 21 ps setup uncertainty. Between the two stages the bus crosses the
block in one cycle, and in the final revision that crossing is the top's
worst setup path at sign-off in run R17 (``u_daq.west_stage[160]`` to
``u_daq.daq_out[160]``, +8.4 ps at SS). In run R22 the input side is the
final top's worst path (``daq_in[222]`` into the first stage, +11.0 ps),
where the input budget leaves hold buffers little room.

The two stages have no reset, so the bus carries data whenever ``clk`` runs,
also while ``rst_n`` is held low. A reset that held the bus at zero would
replace the readout block's data with zero words, and nothing downstream
would flag the loss. ``clk`` must run whenever the readout block sends, and
the bus carries no readout data during scan test.

Event number and tag
--------------------

The router drives ``stub_event``, the trigger's own event number modulo 64,
in the cycle of ``stub_last``. The block keeps it as the event's tag and
returns it in bits 95:90 of every candidate of the event and of the
``cand_last`` beat. Because the tag comes from the router, it stays in step
with the trigger after a core reset or a disabled period. When a
``stub_last`` is dropped (see the interface, section "Event framing"), that
event's stubs join the next event and carry its tag.

Candidate stream
----------------

The candidate stream has no back-pressure, so the fitter must take a beat in
every cycle. Events leave in order, the candidates of one event in any order,
and each processed event ends with exactly one ``cand_last`` beat, also when
it has no candidate.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's M9 straps, 18 for each net.
They run north to south over the whole core height (y = 1.071 to 217.899 um),
are 1.6 um wide and repeat every 21.6 um. The ``VDD`` straps are centred at
x = 8.28 um and every 21.6 um up to 375.48 um, and the ``VSS`` straps 3.2 um
to the west of them (5.08 to 372.28 um). Below them, M8 carries 20 straps
for each net east to west, 1.6 um wide and 10.8 um apart, and M7 straps over
the partitions join the partitions' own supply pins on M6. The processor's
grid must land on the M9 straps. The block uses every layer up to M9 over
its whole outline, so processor signals route around it.

The static IR drop limit of 3% per rail is shared as 1.0% in each partition
and 2.0% at the top, measured from our M9 pins. The drop of the processor's
grid above them comes on top of it. At the workload the block draws
695.3 mW (base) and 688.1 mW (final) at TT (run R18), counting 1.5 mW
for each of the 64 SRAMs over their models' own power. The top's ``VSS``
drop is 1.98% of its 2.0% share in the base revision and 1.96% in the final
one, at ``u_accum3``. Its ``VDD`` drop is 1.47% (base) and 1.39% (final). The SRAM model is typical-only, so these figures are estimates.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Each
chain runs through the top's own flops and then through ``u_accum0`` to
``u_accum3`` and ``u_pairing``. The chains hold 42,415 flops in all in the
base revision and 44,111 in the final one (``make scan_shift`` and
``make final.scan_shift`` on the layouts of run R18). Chain 15
passes from ``clk`` flops into the APB slave's ``pclk`` flops and back
through two lockup latches.

Shift is entered by driving ``scan_en`` high and holding it for the whole
shift, with ``clk`` and ``pclk`` driven as one 200 MHz clock. ``scan_en``
selects the scan input at every flop, opens every clock gate and blocks the
SRAM writes, so shifting leaves the SRAM contents alone. The kit's scan
flops have only an inverted output, so a chain can invert the data it
shifts, and test patterns must come from the delivered netlist of the same
revision. The SRAMs themselves are not covered by scan.

Hand-off views
--------------

``make handoff`` (base) and ``make final.handoff`` (final) write every level's
GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each
mode to ``build/handoff/base`` or ``build/handoff/final``. The top's LEF,
Liberty and SDC, and the partitions' LEF and SDC, are copied into the
repository's ``handoff`` folder by ``make handoff.publish`` (and
``final.handoff.publish``), which lists the rest by checksum and
describes how each view is made. The top's GDS holds the partitions, and its
netlist refers to them by module name, so the partitions' views of the same
revision go with it.

``make frozen_floorplan`` compares the final revision's routed layouts with
the base revision's at every level. It checks the SRAM places and
orientations in the accumulator, the partitions' places and orientations at
the top, every power-grid shape by layer and the partitions' supply pins,
and the sign-off command's frozen check covers the outline and the pins. On
the layouts of run R18 every item was equal: 16 SRAMs, 5 partitions, 45,902, 40,017 and 88,972 grid shapes in
``kf_accum``, ``kf_pairing`` and ``ankaa_kf``, and 132 and 66 supply pin
shapes in the two partitions.

Known limitations
-----------------

* The design is not signed off. Every partition of both revisions passes
  the sign-off command (run R22, and its release runs on the R18 layouts in
  R19), and both tops pass every check but the latency goal, which
  signoff/pending lists (runs R19 and R22).
* Latency is counted from ``stub_last`` to the event's first candidate,
  without contention, which means that the stub buffers are empty when
  ``stub_last`` arrives. Isolated events take 87 cycles against the limit
  of 90, but the pairing checks one inner peak a cycle, so each inner peak
  without a match ahead of the first matched one adds a cycle, and so does
  each outer peak that a partition's port still holds when its scan ends.
  The bench's directed events take up to 158 cycles (runs B02 and R18). A
  backlog in the stub buffers can add up to 64 cycles more, and that counts
  as contention.
* Each bank word keeps the first two stub IDs of every layer, but peaks and
  candidates carry only the first. The second is stored and never read.
* Setup margins are thin inside the base accumulator (+1.3 ps) and at the
  base top (+6.3 ps, on a register file read-data bit), run R22.
* The tops' clock insertion delay depends on which tree the builder gives
  the accumulators. In run R18 the base top's was 471.7 ps at SS, about
  110 ps more than the final top's. In run R22 the two are 389.0 and
  398.8 ps.
* The flow's extraction reads the top's long wires (the broadcast, the
  readout bus crossing) up to 12.5 ps faster than the sign-off command's,
  though its capacitance is scaled per layer to sign-off's (run R17). The
  top's ECO keeps a 13 ps setup margin for it. On the R18 layouts those
  wires are no longer among the top's worst paths, whose largest gap is
  4.5 ps (run R19).
* The top's ``VSS`` drop leaves 0.02 points of its 2.0% share in the base
  revision and 0.04 in the final one.
* ASAP7's extraction rules have a single RC corner, so the SPEF files of the
  three corners hold the same parasitics.
* The SRAM model is typical-only and has no layout. Every figure that rests
  on it (SRAM timing, power and IR drop) is an estimate, and the SRAMs are
  not covered by scan.
