Ankaa-KF interface
==================

This document gives what is seen at the ports and registers of `ankaa_kf`
and of its two hardened partitions, `kf_accum` and `kf_pairing`. The bench
and the reference model are written from it. Figures are for the sizing
parameter ``COLUMNS`` = 8, which is the implemented setting; where a field
width follows ``COLUMNS`` the rule is given.

Top-level ports
---------------

Every port except ``pclk``, ``presetn`` and the APB signals is synchronous to
``clk``. Budgets are counted from the mean clock arrival at the port
registers.

================  =========  ====  =====  ==========================================
port              width      dir   edge   function
================  =========  ====  =====  ==========================================
clk               1          in    south  core clock, 693 ps
rst_n             1          in    south  core reset, active low, asynchronous input
stub_inner_valid  1          in    west   inner stub present
stub_inner_data   48         in    west   inner stub (layers 1 to 3)
stub_outer_valid  1          in    west   outer stub present
stub_outer_data   48         in    west   outer stub (layers 4 to 6)
stub_last         1          in    west   end of event, both streams
stub_event        6          in    west   event number, sampled with ``stub_last``
cand_valid        1          out   east   candidate present
cand_data         96         out   east   candidate, or the event number with ``cand_last``
cand_last         1          out   east   end of an event's candidates
daq_in            272        in    west   readout bus from the readout block
daq_out           272        out   east   readout bus to the DAQ serializer
pclk              1          in    south  APB clock, 10 ns, asynchronous to ``clk``
presetn           1          in    south  APB reset, active low, asynchronous input
psel              1          in    south  APB select
penable           1          in    south  APB enable
pwrite            1          in    south  APB write
paddr             12         in    south  APB byte address
pwdata            32         in    south  APB write data
prdata            32         out   south  APB read data
pready            1          out   south  APB ready
pslverr           1          out   south  APB error
scan_en           1          in    south  scan shift enable
scan_in           16         in    south  scan chain inputs
scan_out          16         out   south  scan chain outputs
================  =========  ====  =====  ==========================================

``stub_event`` is not in the first port table of the plan. It was added by
the second review (the event tag must follow the trigger's own event number
across resets and disabled periods), and stands on the west edge beside
``stub_last``.

Stub format
-----------

A stub is 48 bits, most significant field first.

=======  ======  =========================================
field    bits    meaning
=======  ======  =========================================
radius   47:38   radius, unsigned
phi      37:26   phi, unsigned, 4096 units over the sector
z        25:16   z, not used by this block
bend     15:12   bend, unsigned (used by the final revision)
layer    11:9    barrel layer, 1 to 6
id       8:0     stub ID within the event
=======  ======  =========================================

The inner stream carries layers 1 to 3 and the outer stream layers 4 to 6. A
stub whose layer does not belong to its stream is buffered, broadcast and
counted like any other stub, but votes in no column. The block does not check the IDs; the router numbers an
event's stubs.

Event framing
-------------

``stub_last`` is high for one cycle at the end of each event. It comes in the
cycle of the event's last stub on either stream, or alone for an event
without stubs, and the stubs in that cycle belong to the event it ends.
``stub_event`` is sampled in that cycle and becomes the event's tag. The next
event's stubs may start in the following cycle.

The router sends one event in every 648-cycle slot, with at most 512 stubs a
stream. An event's stubs and its ``stub_last`` may fall anywhere in its slot,
so two ``stub_last`` beats can be one cycle apart. Within these rules nothing
is lost. Beyond them:

* A 513th and later stub of a stream in one event is dropped. Every stub
  that reaches the input register counts toward the 512, taken or not, and
  the count restarts at every ``stub_last``.
* A stub is dropped when its stream's buffer holds more than 78 entries, so
  that there is always room for the event's end.
* A ``stub_last`` whose entry does not fit into both buffers (a buffer holds
  80) is dropped, and that event's stubs join the next event.
* Every stub is dropped while the block is not accepting events (see ENABLE
  below).

Where the 78-entry test and the 64-cycle hold fall is free to within a few
cycles. The counters count exactly the stubs and ends turned away.

Dropped stubs are counted in ``DROP_INNER`` and ``DROP_OUTER``.
``DROP_EVENTS`` counts every ``stub_last`` that does not end a processed
event: one that arrives while the block is not accepting (including the one
at which acceptance starts after ENABLE is set) and one that does not fit the
buffers. A ``stub_last`` dropped for lack of room leaves its event open and
does not sample ENABLE. Stubs that arrive while the core is
in reset are dropped and not counted, because the counters are in reset too.

Stub buffer and broadcast
-------------------------

Each stream has a buffer of 80 entries. An entry holds a stub, or the end of
an event, or both. The buffers drain one entry a cycle each, independently,
until both heads are an event's end; the two ends then leave together and
the partitions see the event's end (``bc_last``) with the tag. After each
end the broadcast holds for 64 cycles while the partitions scan, and it also
holds while any partition reports ``accum_busy``. With legal traffic a
buffer never holds more than 64 entries, and when it is empty a stub passes
through in one cycle.

Hough voting
------------

There are ``4 * COLUMNS`` curvature columns. Partition ``p`` (its
``part_id``) owns global columns ``c = COLUMNS * p + k`` for local columns
``k = 0 .. COLUMNS - 1``. For a stub of radius ``r`` and phi ``phi`` the
column's offset from the bin origin is, in units of 1/512 of a phi unit::

    d(c) = (phi - BIN_ORIGIN) * 512 - (2 * c - (4 * COLUMNS - 1)) * Q_STEP * r

The stub votes in column ``c`` when ``0 <= d(c) < 64 * 2 ** (9 + BIN_SHIFT)``,
at bin ``d(c) >> (9 + BIN_SHIFT)``. All terms are exact integers. Columns are
symmetric about zero curvature: column ``c`` and column ``4 * COLUMNS - 1 - c``
shift a stub by the same amount in opposite directions.

Example: ``COLUMNS`` = 8, ``Q_STEP`` = 16, ``BIN_ORIGIN`` = 0,
``BIN_SHIFT`` = 6. A stub at ``r`` = 100, ``phi`` = 2048 has ``d(0)`` =
2048 * 512 + 31 * 1600 = 1,098,176 and votes at bin 33 in column 0; in
column 31, ``d`` = 998,976 and the bin is 30.

Bank word and vote
------------------

Each column has two banks, inner and outer, of 64 words (one word a bin). A
word holds three 20-bit layer fields, one for each layer of the stream
(inner: layers 1, 2, 3; outer: layers 4, 5, 6), and bits 63:60 are zero.

=====  ============  ===========================================
bits   field         meaning
=====  ============  ===========================================
19:18  count         hits in the layer, saturating at 3
17:9   id0           ID of the first stub of the layer
8:0    id1           ID of the second stub of the layer
=====  ============  ===========================================

Layer field ``j`` (``j`` = layer - 1 for inner, layer - 4 for outer) sits at
bits ``20 * j + 19 .. 20 * j``. A vote adds one to the count (saturating) and
writes the stub's ID into ``id0`` if the count was 0, into ``id1`` if it was
1, and nowhere otherwise. The layer-hit mask is the set of layers with a
non-zero count.

Every bank takes one vote a cycle. Votes on one cell in consecutive cycles,
or from stubs of any spacing, all count, in arrival order: a later vote sees
every earlier vote of the event.

Scan, peaks and clear
---------------------

``bc_last`` ends the event's votes. The banks then scan the 64 bins in
ascending order, all columns together, and clear each word. A cell is a peak
when its mask is not empty and its number of layers hit is at least the
stream's threshold (``THRESH.INNER`` or ``THRESH.OUTER``).

Peaks are kept in scan order: ascending bin, and within a bin ascending
local column. A partition keeps the first 8 outer and the first 16 inner
peaks of an event; later ones are dropped and counted on the done beat
(``TRUNCATED`` adds them up over partitions and streams).

After a core reset the banks run a clear pass of 64 cycles that only writes
zero. It makes no peak and no done beat. The partition reports
``accum_busy`` during it. The clear pass holds no event, so the partition
reports ``accum_empty`` and ``STATUS.IDLE`` can be 1 while it runs.

Pairing
-------

The outer list has 32 entries, entry ``8 * p + n`` holding the ``n``-th outer
peak of partition ``p`` in scan order. Each inner peak of the event is
compared with every entry at each of the four kink radii. For a peak of
global column ``c`` and bin ``b``, its projection to radius ``j`` is::

    t(j) = b * 256 + (2 * c - (4 * COLUMNS - 1)) * RADIUS[j]

and for an inner peak ``i`` and an outer entry ``o`` the residual is
``res(j) = (t_i(j) - t_o(j)) >> 8``, an arithmetic shift (rounding toward
minus infinity), in bins. ``RADIUS[j]`` is the kink radius expressed as the
projection factor ``Q_STEP * R_j / 2 ** (1 + BIN_SHIFT)``, with 8 fractional
bits, so that ``t`` is the track's bin at ``R_j`` in units of 1/256 bin.

The pair matches at radius ``j`` when ``-TOLERANCE <= res(j) <= TOLERANCE``
and ``|c_i - c_o| >= MIN_DCURV``. Of all matches of an inner peak, the best
has the smallest ``|res|``; ties go to the lower radius index and then to the
lower entry index. Each inner peak gives at most one candidate, and an
inner peak with no match gives none.

Candidate format
----------------

=======  =====  ==================================================
bits     width  field
=======  =====  ==================================================
95:90    6      event tag
89:85    5      inner peak's global column
84:79    6      inner peak's bin
78:74    5      outer entry's global column
73:68    6      outer entry's bin
67:66    2      radius index of the best match
65:60    6      residual at that radius, two's complement
59:54    6      layer-hit mask, bit ``53 + L`` for layer ``L``
53:0     54     first stub ID of each layer, bits ``9 * L - 1 .. 9 * L - 9``
                for layer ``L``, zero where the layer was not hit
=======  =====  ==================================================

Column fields are ``clog2(4 * COLUMNS)`` bits wide. The format above is for
``COLUMNS`` = 8 and fills 96 bits for ``COLUMNS`` = 5 to 8. The pairing RTL
stops at elaboration for other settings. The tag is taken from the outer done
beat of partition 0; all four carry the same tag.

Candidates of an event leave in any order; the order is free. After the
event's last candidate, ``cand_last`` is high for one cycle with
``cand_valid`` low, and ``cand_data`` then carries the event tag in bits
95:90 and zero elsewhere. Every processed event gives exactly one
``cand_last``, also when it has no candidate. No candidate of an event
follows its ``cand_last``. There is no back-pressure on the candidate
stream.

Latency
-------

Latency counts ``clk`` cycles from ``stub_last`` to the event's first
candidate, with empty stub buffers and no other event in the pipeline. The
pairing starts on inner peaks only when the outer list is complete, which is
after the last scan step, and then checks one inner peak a cycle in port
order (partition 0 first) and, within a partition, in scan order. So the
first candidate comes from the first inner peak in that order that has a
match, and every inner peak without a match checked ahead of it adds one
cycle. A partition sends one outer beat a cycle, and the scan finds outer
peaks faster than that in its last bins, so a partition whose port still
holds outer peaks when its scan ends holds back its done beat, and the list,
by one cycle for each of them.

The latency is 87 + U + L cycles. U is the number of inner peaks without a
match ahead of the first matched one. L is the outer backlog, the most outer
peaks that one partition's port still holds after its last scan step. For a
partition with N(b) kept outer peaks in bins b to 63, that is the largest
N(b) - (63 - b) over all bins b, or 0. Eight outer peaks in bin 63 give
L = 8, eight in bin 62 give 7, and eight in bin 56 give 1. The caps set both
ranges: 16 inner peaks from each of the four partitions leave at most 63
ahead of the last one, and a partition keeps at most 8 outer peaks. The
latency run checks the rule on every directed event, and runs B02 and R18
measured these:

======================================================  =======
event                                                   latency
======================================================  =======
first inner peak checked matches                        87
one inner peak without a match ahead                    88
16 ahead (the full store of partition 0)                103
63 ahead, 8 outer peaks of partition 3 in bin 63        158
none ahead, 8 outer peaks of partition 3 in bin 62      94
======================================================  =======

The specification's limit of 90 cycles therefore holds only while U + L is
at most 3. The worst legal case takes 158 cycles, 68 over the limit, and the
block does not meet the limit for such events. The peak ports set a bound
that no pairing can beat: when one partition keeps all 16 inner peaks in
bins 62 and 63 and only the last of them matches, that peak cannot reach
the pairing before about 92 cycles after ``stub_last``, since the port
carries one peak a cycle, however many inner peaks the pairing checks a
cycle. The bench's isolated events (two kinks and some noise at
tolerance 31) took 87 cycles in the same run.

Control and status
------------------

``CTRL.ENABLE`` is sampled at every ``stub_last`` that reaches the input
register: the block accepts the events after that ``stub_last`` when ENABLE
was 1 in that cycle, and drops them otherwise. So clearing ENABLE lets the
current event finish (up to and including its ``stub_last``), and setting
ENABLE discards both streams up to and including the next ``stub_last``.
A core reset clears ENABLE and starts with the block not accepting.

``STATUS.IDLE`` is 1 when the block is not accepting, ENABLE is 0, and no
event is anywhere in the pipeline (buffers, banks, peak stores, pairing and
candidate registers). Configuration registers can only be written while
IDLE is 1.

APB
---

The slave follows AMBA APB with ``pready`` and ``pslverr``. Each access is
passed to the register file in the ``clk`` domain by a four-phase request and
acknowledge through two-flop synchronizers; ``pready`` stays low until the
acknowledge returns. An access takes about 6 ``pclk`` cycles. The ``clk``
end of the handshake is reset by ``presetn`` synchronized into ``clk``. It
decides whether an access is performed or refused and returns that with the
acknowledge.

``prdata`` is zero for writes and refused accesses. An access is refused
(``pslverr`` = 1, nothing changes) when:

* the core is in reset when the request reaches the ``clk`` domain,
* the address is not mapped, or not word aligned,
* it writes a read-only register,
* it writes a configuration register while ``STATUS.IDLE`` is 0.

Registers
---------

Addresses are byte addresses. Unlisted bits read as zero and ignore writes.
Every register returns to its reset value on a core reset.

======  ===========  ======  ===========  =====================================
addr    name         access  reset        fields
======  ===========  ======  ===========  =====================================
0x000   CTRL         RW      0            [0] ENABLE
0x004   STATUS       RO      0x1          [0] IDLE, [1] ACCEPTING
0x008   EVENTS       RO      0            events ended by ``cand_last``
0x00C   DROP_INNER   RO      0            inner stubs dropped
0x010   DROP_OUTER   RO      0            outer stubs dropped
0x014   DROP_EVENTS  RO      0            ``stub_last`` beats dropped
0x018   TRUNCATED    RO      0            peaks dropped by the caps
0x040   THRESH       config  0            [1:0] INNER, [9:8] OUTER
0x044   BIN_ORIGIN   config  0            [11:0]
0x048   BIN_SHIFT    config  0            [2:0]
0x04C   Q_STEP       config  0            [7:0]
0x050   RADIUS0      config  0            [11:0]
0x054   RADIUS1      config  0            [11:0]
0x058   RADIUS2      config  0            [11:0]
0x05C   RADIUS3      config  0            [11:0]
0x060   TOLERANCE    config  0            [4:0]
0x064   MIN_DCURV    config  0            [4:0]
======  ===========  ======  ===========  =====================================

Counters are 32 bits and wrap. A read of a counter or of STATUS that meets a
beat changing it returns the value before or after that beat, and the order
is free. "config" means read and write, with writes refused unless IDLE. The final revision adds the bend windows (see below).

Resets
------

``rst_n`` and ``presetn`` are independent. Each is synchronized in its own
domain, and every flop is reset synchronously, so each reset must be held
for at least five edges of its own clock (``rst_n``) or three (``presetn``)
with that clock running. A shorter ``presetn`` pulse can reset the ``clk``
end of the handshake alone, and a pending access may then be performed
twice.

+--------------------------------------+--------------------------------------------+
| event                                | outcome                                    |
+======================================+============================================+
| ``rst_n`` alone, in mid-traffic      | Core state and configuration return to     |
|                                      | reset. Candidates can still leave for      |
|                                      | three ``clk`` cycles after ``rst_n``       |
|                                      | falls. An event whose ``cand_last`` has    |
|                                      | not left by then is lost, though some of   |
|                                      | its candidates may have left. Stubs in     |
|                                      | reset are dropped uncounted. The banks run |
|                                      | the clear pass. The readout bus keeps      |
|                                      | passing ``daq_in`` to ``daq_out``. APB     |
|                                      | accesses in this time are refused.         |
+--------------------------------------+--------------------------------------------+
| access in the first ``pclk`` cycle   | Performed. Its request is launched one     |
| after ``rst_n`` rises (setup phase   | ``pclk`` cycle later, when the core is out |
| sampled at the second ``pclk`` edge  | of reset.                                  |
| after the release)                   |                                            |
+--------------------------------------+--------------------------------------------+
| ``presetn`` alone, in mid-traffic    | The core keeps running with its            |
|                                      | configuration. An access whose request the |
|                                      | ``clk`` end has taken is performed there.  |
|                                      | One it has not seen is lost. The slave     |
|                                      | returns ``pready`` = 0 while in reset.     |
+--------------------------------------+--------------------------------------------+
| access in the first ``pclk`` cycle   | The slave is still in reset for two        |
| after ``presetn`` rises (setup phase | ``pclk`` cycles and holds ``pready`` low.  |
| sampled at the second ``pclk`` edge  | It then takes the access (setup or access  |
| after the release)                   | phase) and performs it.                    |
+--------------------------------------+--------------------------------------------+
| first stubs after ``rst_n`` rises    | Dropped: ENABLE is 0 after reset.          |
+--------------------------------------+--------------------------------------------+

Readout bus
-----------

``daq_out`` follows ``daq_in`` by exactly two ``clk`` cycles. Both stages have
no reset, so the bus passes data whenever ``clk`` runs, also while ``rst_n``
is asserted. The first stage stands at the ``daq_in`` pins and the second at
the ``daq_out`` pins.

Partition ports
---------------

The partitions are reset by ``rst``, the core reset registered at the top
(active high, synchronous).

``kf_accum``:

===============  =====  ===  ====================================================
port             width  dir  function
===============  =====  ===  ====================================================
clk              1      in   core clock
rst              1      in   synchronous reset
part_id          2      in   instance index, tied at the top
scan_en          1      in   scan shift enable
scan_in          16     in   scan chains in
scan_out         16     out  scan chains out
bc_inner_valid   1      in   inner stub from the broadcast
bc_inner_data    48     in
bc_outer_valid   1      in   outer stub from the broadcast
bc_outer_data    48     in
bc_last          1      in   end of event
bc_event         6      in   event tag, with ``bc_last``
accum_busy       1      out  hold the broadcast
accum_empty      1      out  no event inside the partition
cfg_valid        1      in   configuration access
cfg_write        1      in
cfg_addr         12     in   byte address
cfg_wdata        32     in
cfg_rdata        32     out  read data, two cycles after ``cfg_valid``, zero if unowned
peak_outer_*     --     --   outer peak port (below)
peak_inner_*     --     --   inner peak port (below)
===============  =====  ===  ====================================================

A peak port has ``valid`` (out), ``ready`` (in), ``done`` (out) and
``data[39:0]`` (out). A beat moves when ``valid`` and ``ready`` are both high.
``valid`` does not wait for ``ready``. A beat with ``done`` = 0 is a peak; the
event's last beat has ``done`` = 1 and carries the tag and the truncation
count. Every scanned event sends a done beat on both ports.

Peak beat:

======  ============================================================
bits    field
======  ============================================================
39:36   local column
35:30   bin
29:27   layer-hit mask, bit ``27 + j`` for layer field ``j``
26:0    ``id0`` of each layer field, bits ``9 * j + 8 .. 9 * j``
======  ============================================================

Done beat: bits 14:9 the event tag, bits 8:0 the peaks dropped by the cap
in this event (saturating at 511), the rest zero.

``accum_busy`` is high during the clear pass after reset and whenever either
peak store has both of its event slots in use. A slot is taken when an
event's scan starts and freed when its done beat leaves. The broadcast sends
nothing while it sees ``accum_busy`` from any partition, and nothing for 64
cycles after each ``bc_last``.

``kf_pairing``:

================  =====  ===  ==============================================
port              width  dir  function
================  =====  ===  ==============================================
clk, rst          1      in
scan_en           1      in
scan_in           16     in
scan_out          16     out
peak_outer_valid  4      in   one bit a partition
peak_outer_ready  4      out
peak_outer_done   4      in
peak_outer_data   160    in   partition ``p`` in bits ``40 * p + 39 .. 40 * p``
peak_inner_*      same   --   inner peaks, same layout
cfg_radius        48     in   RADIUS3 .. RADIUS0, 12 bits each
cfg_tolerance     5      in
cfg_min_dcurv     5      in
cand_valid        1      out
cand_data         96     out
cand_last         1      out
pairing_empty     1      out  no event inside the partition
================  =====  ===  ==============================================

Configuration bus
-----------------

The register file forwards every access to addresses 0x040 to 0x04C, and in
the final revision 0x400 to 0xBFC, to all four accumulator partitions over
``cfg_*``. A partition holds its own copy of THRESH, BIN_ORIGIN, BIN_SHIFT
and Q_STEP, so all four are written together. Reads return the OR of the
partitions' ``cfg_rdata``, taken two cycles after ``cfg_valid``. The pairing
parameters are held in the register file and reach ``kf_pairing`` as static
ports.

Bend filter (final revision)
----------------------------

In the final revision a stub votes in a column only if its bend (stub bits
15:12) lies inside that column's window for the stub's layer. Every global
column has six windows, one a layer, so the block holds 192 of them. They
are configuration registers like THRESH: the processor writes them over APB
while ``STATUS.IDLE`` is 1, and a write at any other time is refused with
``pslverr``.

Window ``(c, L)`` for global column ``c = 8 * p + k`` (partition ``p``,
local column ``k``) and layer ``L`` is at::

    0x400 + 0x200 * p + 0x20 * k + 4 * (L - 1)

so the windows of partition 0 run from 0x400 (column 0, layer 1) to 0x4F4
(column 7, layer 6), and those of partition 3 from 0xA00 to 0xAF4.

======  ======  =====  ======  ===========================================
bits    field   reset  access  meaning
======  ======  =====  ======  ===========================================
3:0     LOW     0x0    config  lowest bend that votes
11:8    HIGH    0xF    config  highest bend that votes
======  ======  =====  ======  ===========================================

A stub votes when ``LOW <= bend <= HIGH``, so a window with LOW above HIGH
votes for no stub. Every window resets to 0x0F00 on a core reset, which
passes every bend, so until the windows are written the final revision
gives the same candidates as the base revision. Unlisted bits read as zero
and ignore writes. A read returns the window from the partition that owns
it, the others answering zero.

A stub outside a column's window is not dropped. It is buffered, broadcast
and counted like any other stub and votes in every other column whose window
for its layer holds its bend. Only its vote in that column is lost, so the
filter shows at the ports only in the peaks and candidates that the
remaining votes give. No counter or status bit records a filtered
vote, and ``DROP_INNER`` and ``DROP_OUTER`` do not change. A stub whose layer
does not belong to its stream votes nowhere, whatever the windows hold.

A window is mapped when the address is word aligned, ``paddr[11:9]`` is 2
to 5, ``paddr[8:5]`` is below ``COLUMNS`` and ``paddr[4:2]`` is below 6.
Every other address from 0x400 to 0xBFC is unmapped and refused. In the base
revision the whole range is unmapped.

The bench run ``+test=bend`` shows the filter. On the final revision it
checks that unmapped addresses in the range (0x500, 0x418, 0x41C, 0xBFC) are
refused and writes all 192 windows, with lower bounds from 4 to 7, upper
bounds from 9 to 14, and no two windows equal in one layer or one local
column of a partition. It reads every window back, writes new values into
layer 1 and then local column 0 of each partition, and reads back those
windows with the last local column and the last layer. A write that also
lands in another window therefore shows at a read-back. It then sends
events of kinks in which one stub of each track lies one bend step below
the lower or above the upper bound of its column's window, and their
candidates must equal the reference model's. It fails unless each of the
384 bounds changes the candidates of some event against the same event with
that bound open. On the base revision the same run checks that window
addresses are refused and change nothing. With seed 1 every bound decided a
candidate within 26 events (run B04).

SRAM and wrappers
-----------------

Each bank is a ``fakeregfile_64x64`` behind ``kf_bank_ram``: 64 words of 64
bits, one read port and one write port, both clocked by ``clk``. A read
returns the word as it was before a write to the same address on the same
edge. Write mask bits are active high. ``kf_clock_gate`` is a latch-based
clock gate whose enable is ORed with its synchronous reset and its test
enable (``scan_en``). ``kf_sync`` is a two-flop synchronizer.
