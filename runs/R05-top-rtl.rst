R05: top after the head-stage copies and the pipelined sum
==========================================================

With commit 08487a3 (copied input registers for the buffers' head stage, the
truncation counts summed in pairs) the top placed as follows.

=========  =====  ========  ========  =========
level      rev.   WNS (ps)  TNS (ps)  hold (ps)
=========  =====  ========  ========  =========
ankaa_kf   base   +1.0      0         +26.3
ankaa_kf   final  -117.5    -8,395.8  +2.6
=========  =====  ========  ========  =========

The two revisions differ at the top only in the accumulators' timing views
and the window decode, yet the final one missed by 117 ps::

    u_outer_buffer.stage_valid[0] -> u_broadcast.bc_inner_valid[3]   -117.5 ps
    u_outer_buffer.stage_valid[0] -> u_inner_buffer.stage[37]          -83.2 ps

The pop decision (both heads, the hold flag) was carried from the west strip
to the broadcast copy over ``u_accum3``, about 270 um, inside the cycle, and
placement spread it differently in each run. The plan puts one register stage
before the partition pins; commit b2c3a98 adds it, so the copies over the
partitions take a first broadcast register beside the buffers by wire alone.
That costs one cycle of latency (run B01).
