Ankaa-KF integration notes
==========================

Ankaa-KF (top module ``ankaa_kf``) is delivered as a hard block of 394.1 by
219.0 um in ASAP7. It takes stubs from the stub router on its west edge, sends
candidates to the track fitter on its east edge, and carries the readout
block's 272-bit bus to the DAQ serializer through its slot. The design is
described in the Ankaa-KF specification, and every port, format and register
in the Ankaa-KF interface. These notes give what the chip around the block has
to provide and can expect.

Ports by edge
-------------

=====  ==========================================================  ====  ====================
edge   ports                                                       pins  neighbour
=====  ==========================================================  ====  ====================
west   ``stub_inner_*``, ``stub_outer_*``, ``stub_last``,          377   stub router,
       ``stub_event``, ``daq_in``                                        readout block
east   ``cand_valid``, ``cand_data``, ``cand_last``, ``daq_out``   370   track fitter,
                                                                         DAQ serializer
south  ``clk``, ``rst_n``, APB, ``scan_en``, ``scan_in``,          118   clock and reset tree,
       ``scan_out``                                                      board controller,
                                                                         tester
=====  ==========================================================  ====  ====================

The readout bus pins stand at the north end of the west and east edges. The
full port list is in the Ankaa-KF interface, section "Top-level ports".

Clocks
------

``clk`` is the core clock (693 ps) and ``pclk`` the APB clock (10 ns) from the
board controller. In functional mode the two are asynchronous and need no
phase relation, because the only crossing between them is the APB handshake
inside the block.

During scan shift both clocks run at 200 MHz. They must then be driven as one
clock, in phase, because the top's own chain segments hold flops of both
domains.

The port budgets in the specification, section "Targets", are the share of the
cycle that lies outside our pins. An input budget is the time from the
neighbour's clock edge to our pin, and an output budget is the time from our
pin to the neighbour's capturing edge, including its setup. They count from
the mean clock arrival at our port registers. The Liberty views carry our
clock latency to those registers, and the chip's clock tree has to balance it
against the neighbours.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. They are independent,
and either may be asserted alone at any time. Both are asynchronous inputs
that the block synchronizes in its own domain, and both act synchronously
inside. The clock of a domain must therefore run while its reset is asserted,
and a reset must be held for at least two cycles of that clock to be seen.

A core reset loses the events in flight without a ``cand_last``, drops stubs
uncounted while it lasts, and returns every register to its reset value,
``CTRL.ENABLE`` and the configuration included. The block must be configured
again afterwards. An APB reset alone leaves the core running with its
configuration. The outcome of each reset in mid-traffic, and of an access in
the first cycle after it ends, is in the Ankaa-KF interface, section
"Resets".

Readout bus
-----------

``daq_out`` follows ``daq_in`` by exactly two ``clk`` cycles. The two stages
have no reset, so the bus carries data whenever ``clk`` runs, also while
``rst_n`` is asserted. The bus has no valid or ready of its own inside the
block, and every word is passed. The readout path to the serializer is two
cycles longer than it would be without our slot, and ``clk`` must run whenever
the readout block sends. The bus carries no readout data during scan test.

Event number and tag
--------------------

The router drives ``stub_event``, the trigger's own event number modulo 64,
in the cycle of ``stub_last``. The block keeps it as the event's tag and
returns it in bits 95:90 of every candidate of the event and of the
``cand_last`` beat. Because the tag comes from the router, it stays in step
with the trigger after a core reset or a disabled period. When a ``stub_last``
is dropped (see the interface, section "Event framing"), that event's stubs
join the next event and carry its tag.

Candidate stream
----------------

The candidate stream has no back-pressure, so the fitter must take a beat in
every cycle. Events leave in order, the candidates of one event in any order,
and each processed event ends with exactly one ``cand_last`` beat, also when
it has no candidate.

Configuration order
-------------------

After a core reset ``CTRL.ENABLE`` is 0 and every configuration register is 0.
That is not a working setting (a threshold of 0 makes every hit cell a peak),
so the block is brought up in this order:

#. Wait until ``STATUS.IDLE`` reads 1.
#. Write ``THRESH``, ``BIN_ORIGIN``, ``BIN_SHIFT``, ``Q_STEP``, ``RADIUS0`` to
   ``RADIUS3``, ``TOLERANCE`` and ``MIN_DCURV``, and in the final revision the
   bend windows.
#. Set ``CTRL.ENABLE``.

The block then discards both streams up to and including the next
``stub_last``, so the first event it processes is the one after that. To
change the configuration later, clear ``CTRL.ENABLE``, wait for
``STATUS.IDLE`` (the current event finishes through its ``cand_last``), write
and set ``CTRL.ENABLE`` again. A configuration write while ``STATUS.IDLE`` is
0 ends with ``pslverr`` and changes nothing.

Hand-off views
--------------

``make handoff`` writes the views of each level and revision to
``build/handoff/REVISION/LEVEL/``, where REVISION is ``base`` or ``final`` and
LEVEL is ``ankaa_kf``, ``kf_accum`` or ``kf_pairing``.

==========  ====================================  ==========================================
view        file                                  contents
==========  ====================================  ==========================================
GDS         ``LEVEL.gds``                         layout, with the partitions merged at the
                                                  top
LEF         ``LEVEL.lef``                         abstract with pins and blockages
Liberty     ``LEVEL.ss.lib``, ``LEVEL.ff.lib``    timing view at SS (0.63 V, 100 C) and FF
netlist     ``LEVEL.v``                           scan-inserted gate-level netlist
SPEF        ``LEVEL.spef``                        extracted parasitics
SDC         ``LEVEL.func.sdc``,                   constraints of the functional and the
            ``LEVEL.shift.sdc``                   scan-shift mode
==========  ====================================  ==========================================

The hand-off also carries a comparison of the two revisions' floorplans,
showing the same outline, pins and macro positions.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted
with ``scan_en`` high at 200 MHz. Each chain runs through the top's own logic
and then through the five partition instances. The kit's scan flops have only an inverted
output, so a chain can invert the data it shifts, and test patterns must come
from the delivered netlist. The 64 SRAMs are not written while ``scan_en`` is
high, so shifting leaves their contents alone. The SRAMs themselves are not
covered by scan.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's M9 straps. M8 and M9 carry
the top's power grid, which joins the partitions' supply pins on M6. The block
uses every layer up to M9 over its whole outline, so chip signals route around
it. The static IR drop budget of 3% per rail is measured from our M9 pins, and
the drop of the chip grid above them comes on top of it. We count 1.5 mW per
SRAM, 96 mW for all 64. The standard-cell power will follow from the
activity of the sustained workload run.

Not yet delivered
-----------------

Layout is in progress. No level has been signed off, and views that make
produces before then are for trial integration only.
