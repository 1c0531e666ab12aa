Ankaa-KF design review
======================

The plan was reviewed before design work, against the requirements alone. The
review worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and kept only faults that it could show
with a failing case. DR-1 to DR-12 come from that review, DR-13 and DR-14
from a second reading of the plan, and DR-15 and DR-16 from integration. Every fix below is part of the Ankaa-KF
specification and the Ankaa-KF interface. A later change to the architecture
is reviewed in the same way and added here.

In the last column a testbench run is named by its plusarg. A check marked
planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The router may put an event's last stubs at the end of its 648-cycle
       slot. With a fixed turnaround of 80 cycles after the event's end, the
       next event's stubs in cycles 648 to 720 were lost.
     - A stub buffer of 80 entries per stream at the top takes new stubs
       while the banks scan. With legal traffic it never holds more than 64.
     - ``+test=workload`` with full events ending at the end of their slots,
       which also gives the event interval.
   * - DR-2
     - high
     - Each stream had its own end marker. A reset or a disable that
       swallowed one stream's marker left the streams an event apart for
       good, and inner peaks were paired with the previous event's outer
       peaks.
     - One ``stub_last`` for both streams. After a core reset and after
       ENABLE is set, both streams are discarded up to and including the
       next ``stub_last``.
     - ``+test=core_reset`` and ``+test=enable``.
   * - DR-3
     - high
     - The column factor (2c - 31) was written as a constant, but one
       hardened netlist serves all four instances. For ``COLUMNS`` other than
       8 the columns were no longer symmetric about zero curvature, and at 10
       the column field overflowed.
     - The column index comes from the tie-off ``part_id``, the factor is
       2c - (4 * COLUMNS - 1), the base term is formed once per stub, and
       column fields are clog2(4 * COLUMNS) bits wide.
     - ``+test=extremes`` with tracks of both charges at the extreme columns
       of every partition. Synthesis at ``COLUMNS`` = 4, 6, 8 and 10 (run
       R01).
   * - DR-4
     - high
     - The clear pass after reset tested words against the threshold.
       Unknown or half-event contents became peaks and candidates, and in a
       four-state simulation ``peak_valid`` and ``cand_valid`` went unknown.
     - The pass after reset only writes zero, with no peak test and no done
       beat.
     - ``+test=core_reset`` with the banks full of votes. The four-state
       check after reset (``make xcheck``) on both revisions.
   * - DR-5
     - high
     - Flops behind clock gates saw no edge during reset, so queue pointers,
       list valid bits and thresholds kept unknown values.
     - ``kf_clock_gate`` ORs the synchronous reset into its enable.
     - The four-state check after reset (``make xcheck``, in CI): every
       input known, both resets applied, then 3,000 cycles and one APB read
       with no control output unknown. It failed on a copy whose
       ``pslverr`` had lost its reset.
   * - DR-6
     - high
     - With one in-order peak port per partition, an inner stream that ended
       first filled the pairing's queue. The outer peaks waited behind the
       inner ones and the outer list never completed.
     - Separate outer and inner peak ports with their own ready. The pairing
       holds the inner ports until the outer list is complete, and the peak
       stores hold two events.
     - ``+test=peak_caps`` (inner peaks at every cap, outer peaks in the last
       bins) and ``+test=overlap`` (the next event's outer peaks arrive while
       inner peaks are checked).
   * - DR-7
     - high
     - ``cand_last`` was raised once the queue held no more peaks of the
       event, about four cycles before the event's last candidate left the
       compare pipeline. Across events it could overtake candidates.
     - An end-of-event token follows the last inner peak through the same
       pipeline.
     - Assertion in every testbench run that no candidate of an event
       follows its ``cand_last``.
   * - DR-8
     - high
     - Clearing ENABLE in mid-event left votes in the banks for the next
       event. A threshold or radius write during a scan or a pairing mixed two
       configurations in one event.
     - ENABLE takes effect at an event boundary, ``STATUS.IDLE`` follows, and
       configuration writes are refused with ``pslverr`` until then.
     - ``+test=enable``.
   * - DR-9
     - medium
     - A short core reset during an APB write. The core performed the write
       after its reset ended, but the APB side had already ended the access
       with ``pslverr``, which says that nothing changed.
     - The ``clk`` end of the handshake is reset by ``presetn`` synchronized
       into ``clk``. It decides in one place whether the access is performed
       and returns the outcome with the acknowledge, and ``pready`` waits for
       it.
     - ``+test=reset_write`` with core reset pulses of several lengths during
       a pending write.
   * - DR-10
     - medium
     - The first partition boxes (80 by 195 um) gave 76% and 72% utilization
       against targets of 62% and 60%. The outline and every wire budget
       derived from it were too small.
     - Outline of about 455 by 252 um, with partitions of about 83 by 220 um
       (accumulator) and 58 by 220 um (pairing). The final size follows from
       the final-RTL synthesis at RTL freeze.
     - The floorplan check (``make checked``) on the placed layouts of both
       revisions: 57.3% and 62.0% for the accumulator, 58.8% for the pairing
       (run R06). The outline is 394.1 by 219.0 um, sized from the final
       revision's synthesis.
   * - DR-11
     - medium
     - With the clock latency to the east-edge output registers counted
       against the 347 ps (``daq_out``) and 312 ps (``cand_*``) budgets,
       little time was left. Since the budgets count from the mean clock
       arrival, the latency cancels, but only if the port registers are
       clocked near the mean.
     - Port registers stand at their pins, and each is clocked within 30 ps
       of the mean clock arrival.
     - Sign-off's clock and port-budget items at every level (runs R10 and
       R11: port registers within 8.6, 11.6 and 20.2 ps of the mean), and
       the project's clock report of insertion delay and skew per level
       (``make clock_report``, runs R09 and R11).
   * - DR-12
     - medium
     - A 12 um north corridor carrying the readout bus and the stub broadcast
       needs more than 85% of its M4 and M6 tracks.
     - Corridors of 16 um, which also hold the top's registers, apart from
       the 6 um plain channels.
     - Corridor cuts of the top's global route (runs R03 and R06): at most
       68% of M4 in the 20.3 um north corridor and 77% in the 16.2 um south
       corridor. The top's remaining overflow lies where the west strip
       meets the north corridor, not in the corridors.
   * - DR-13
     - high
     - A reset with ``rst_n`` alone held both readout bus stages at zero. The
       DAQ serializer received zero words in place of the readout block's
       data for the length of the reset, and the bus has no ready to signal
       the loss.
     - The two stages have no reset and pass data whenever ``clk`` runs.
     - Assertion in every testbench run that ``daq_out`` equals ``daq_in``
       two cycles earlier, exercised during ``rst_n`` in
       ``+test=core_reset``.
   * - DR-14
     - high
     - The candidates' event tag was counted inside the block. After a core
       reset or a disabled period the tags lost step with the trigger's event
       numbers.
     - A 6-bit input ``stub_event`` is sampled with ``stub_last`` and carried
       through the broadcast, the scan and the done beats to the pairing, into
       every candidate and the ``cand_last`` beat.
     - ``+test=core_reset`` and ``+test=enable``, which check the tags
       against ``stub_event`` after a reset and after a disabled period.

   * - DR-15
     - medium
     - Found at integration. After a core reset the accumulators reported
       contents during their 64-cycle clear pass, so ``STATUS.IDLE`` stayed 0
       and a configuration write in the first ``pclk`` cycle after ``rst_n``
       rose was refused, against the interface's rule that such an access is
       performed.
     - The clear pass holds no event, so a partition reports empty during it.
     - ``+test=core_reset`` writes THRESH in the first ``pclk`` cycle after
       the reset and expects it performed; it failed on the earlier RTL.
   * - DR-16
     - high
     - Found at integration and reviewed again by a reader with no part in
       the design. The 90-cycle latency holds only for an event whose first
       inner peak checked has a match and whose outer peaks leave their
       ports by the end of the scan. With 63 inner peaks without a match
       ahead and 8 outer peaks of one partition in bin 63 the block takes
       158 cycles, and 8 outer peaks in bin 62 alone take 94. When one
       partition keeps its 16 inner peaks in bins 62 and 63 and only the last
       matches, that peak cannot reach the pairing before about 92 cycles,
       since each peak port carries one peak a cycle.
     - None within the frozen floorplan. Two inner peaks checked a cycle
       would fill the pairing's box to about 85% and still take about 110
       cycles. Four a cycle, or an inner list with the outer peaks streamed
       through it, need two to five times the box's free area. Checking
       inner peaks against the outer list while it loads, a changed scan
       order and six fewer pipeline stages fit, but leave the worst case at
       150 cycles or more. The item stays listed in signoff/pending with
       its figure.
     - ``+test=latency``: five directed events, each checked against the rule
       of the Ankaa-KF interface, section "Latency" (runs B02 and R18).

The other testbench runs cover the latency figure (``+test=latency``), an APB
reset alone (``+test=apb_reset``), the drop rules (``+test=overflow``), random
traffic and configuration (``+test=random +seed=1``) and the bend filter of
the final revision (``+test=bend``).

Not taken
---------

A stub buffer adds latency while it holds a backlog, by up to 64 cycles. We
did not size the design for that case. The latency requirement is stated
without contention, and a backlog is contention, so the 90-cycle budget
assumes empty buffers and ``+test=latency`` measures it that way.
