R06: every level placed within the target, both revisions
==========================================================

Commit b2c3a98 placed all three levels in both revisions (``make placed
final.placed``, two jobs of four threads) and globally routed the base
revision (``make routed``). The CI run on it then failed the floorplan check
of the final revision's top, whose chain 13 ended on a synchronizer's first
stage; commit a5fed6e fixed the stitching, which moved only the final top's
figures (its row below is from a5fed6e). Cells include the scan flops and taps, and hold
is with ideal clocks.

=============  =====  ======  ===========  ========  ========  =========  =====
level          rev.   cells   utilization  WNS (ps)  TNS (ps)  hold (ps)  SLVT
=============  =====  ======  ===========  ========  ========  =========  =====
kf_accum       base   28,152  57.3%        +22.3     0         +18.8      1.8%
kf_accum       final  30,527  62.0%        +18.2     0         +15.7      2.0%
kf_pairing     both   42,521  58.8%        +25.4     0         +17.0      3.9%
ankaa_kf       base   46,064  25.9%        -24.9     -41.9     +31.0      0.1%
ankaa_kf       final  46,387  25.7%        +21.3     0         +13.0      0.1%
=============  =====  ======  ===========  ========  ========  =========  =====

Every level is within the -35 ps target in both revisions. In all, the base
revision places 201,200 instances against the plan's 312,000, and the final
one 211,000 against 336,000 (run R01 explains the accumulator's size).

Global route of the base revision:

=============  ========  =========================================
level          WNS (ps)  overflow
=============  ========  =========================================
kf_accum       +20.2     9 tracks on 9 edges
kf_pairing     +24.3     1 track
ankaa_kf       -72.2     7,615 tracks on 4,469 edges, 1,700 short
=============  ========  =========================================

The partitions are ready for the clock tree and detailed routing. The top is
not: its overflow sits mostly where the west strip meets the north corridor,
as in R03, and the wire detours cost it about 50 ps over placement. The
corridor cuts stay below the plan's 85% (north at most 68% of M4, south at
most 77% of M4 near ``u_accum2``), so the corridors themselves are not the
cause (design review DR-12); the crowding is the west strip's own fan-out
into the broadcast and the buffers. That is the first task of the routing
pass.
