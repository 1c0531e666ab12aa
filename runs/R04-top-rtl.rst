R04: top RTL changes after R03
==============================

Commit d0ecfc9 answered R03's four paths in the RTL: the stub buffer became a
queue behind a two-entry head stage whose shift is decided from flops, the
counters read copies of the candidate flags, each peak port crosses the south
corridor through two slices (one under its partition, one beside the
pairing), and TRUNCATED adds in two halves. The latency run moved from 85 to
86 cycles for the extra slice.

=========  =====  ========  ========  =========
level      rev.   WNS (ps)  TNS (ps)  hold (ps)
=========  =====  ========  ========  =========
ankaa_kf   base   -22.5     -22.5     +17.2
ankaa_kf   final  -38.3     -116.7    +17.3
=========  =====  ========  ========  =========

Both revisions improved by about 50 and 120 ps. Two paths were left::

    u_input.inner_data[8] -> u_inner_buffer.stage[8]      -38.3 ps (final)
    slices' truncation counts -> u_regfile.truncated_sum  -22.5 ps (base)

The first is the push data's fan-out: the same register fed all 79 queue
entries and the head stage. The second is an eight-input sum in one cycle.
Commit 08487a3 gives the head stage its own copy of the input registers and
sums the counts in pairs first (run R05).
