R03: floorplans sized from the final revision
=============================================

The second floorplan pass (flow of commit fd6e512, RTL of commit 32d5b24)
sized every partition and the outline from the final revision, placed and
globally routed all three levels in both revisions, and ran the early
sign-off on each placed DEF. The sizing and the SRAM gap trials are in
runs/floorplan.rst.

=================  =====  ============  ========  ========  =========  ==========
level              rev.   utilization   WNS (ps)  TNS (ps)  hold (ps)  overflow
=================  =====  ============  ========  ========  =========  ==========
kf_accum           base   57.3%         +22.3     0         +18.8      9
kf_accum           final  62.0%         +18.2     0         +15.7      17
kf_pairing         both   58.8%         +25.4     0         +17.0      1
ankaa_kf           base   23.8%         -72.9     -2,793    +35.3      7,398
ankaa_kf           final  24.0%         -157.8    -190,417  +3.5       16,178
=================  =====  ============  ========  ========  =========  ==========

Hold is with ideal clocks. Overflow is in global-route tracks, summed over
layers. The early sign-off ended PARTIAL with every judged item passing at
all six level and revision pairs (lock, placement taps, exceptions,
constrained, sdc).

The partitions meet the clock. The top misses on four RTL structures:

* The stub buffer's pop needs both heads and drove all 80 queue entries in
  the cycle it was decided (``u_outer_buffer.entry[49]`` to
  ``u_inner_buffer.entry[17]``, -111.7 ps final, 4,541 endpoints).
* ``cand_valid`` and ``cand_last`` also fed the counters in the south
  corridor, so their pin registers were pulled away from the east edge
  (``cand_valid`` -157.8 ps final).
* ``peak_inner_ready`` reached ``u_accum0`` from a slice beside the pairing
  (-72.9 ps base). Guiding the slices under the partitions made the top worse
  (-260.6 ps), because their outputs then crossed the corridor instead.
* TRUNCATED was a 32-bit ripple add (-61.5 ps base).

Global route shows the top's crowding where the west strip meets the north
corridor (x 20 to 60 um), about 80% of the overflow. The fullest corridor cut
uses 68% of M4 in the north corridor and 70% in the south (design review
DR-12). The north corridor carries about 625 crossings at its west end, where
the plan counted 377, because the broadcast reaches its four copies by
separate branches.

The fixes went into the RTL (run R04).
