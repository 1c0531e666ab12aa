R08: the top's crowding at the west strip, and the top to GDS
=============================================================

At the start of this pass the top's global route overflowed by 14,592 tracks
(GRT-0096's total), all of it where the west strip meets ``u_accum0`` and the
north corridor, with the tightest gcell at (43.3, 193.8) um at 355% of what
detailed routing can fill. Setup at global route was -72.4 ps. We judged each
change at global route and read the congestion map
(``flow/congestion_map.py``, which colours each gcell by the demand of the
guides over the tracks left to the router).

Cause
-----

The guides of the top close their boxes to every cell outside their groups.
Port buffers, repair buffers and, later, clock buffers belong to no group, so
the legalizer put them outside the west strip's guide. They landed at its
east side, at x 39 to 50 um, with their wires running back into the strip:
of the 92 nets that crossed x 36 to 42.7 um upright between y 170 and 185
um, 59 were stub-buffer nets through ``rebuffer`` cells. Besides, the outer
stub buffer stood below the inner one, so its head ran up through the other
buffer to the broadcast at the strip's north end, and the readout bus pins
were spread over 54 um of the west edge, mostly below the corridor.

Changes, one run each
---------------------

========================================================  ==============  ========
change                                                    overflow        WNS (ps)
========================================================  ==============  ========
starting point (commit 0419e80)                           14,592          -72.4
readout bus pins level with the north corridor            15,313          -60.3
stub buffers side by side, broadcast and readout first    10,271          -93.9
stage in a guide at the strip's north end
cells added inside a guide join its group                 1,294           -90.2
guides released before the clock tree, then routing       1,043           +13.9
========================================================  ==============  ========

Overflow and WNS are at global route; the last row's overflow is that of the
routing stage's own global route, and its WNS is after repair on extracted
parasitics. The fourth row still used the partitions' older views.

The congestion map of the fourth row's global route (``runs/images``,
drawn by ``flow/congestion_map.py`` from that run's guides):

.. image:: images/R08-top-groute-congestion.png
   :width: 600
   :alt: congestion of the top at global route

What is left lies in the south corridor under ``u_accum2`` and ``u_accum3``
(114% at (234.8, 17.1) um) and at the readout bus pins on the east edge,
both small enough for the detailed router.

Clock tree
----------

The first tree at the top kept the guides, and its buffers were legalized
outside them, far from their registers: latency 141.8 to 646.3 ps, 504 ps of
skew and 384 ps of slew at the stub buffers' gated branches (CTS-0915).
Released before the tree, the guides leave the cells where the placement put
them, and the tree balanced the top's registers within 11.4 ps against the
partitions' insertion delay (CTS-0912), with 43.7 ps of slew at most.

Routing
-------

The top routed with no router markers and no wiring faults. On the repair's
extraction it ended at +13.9 ps setup and +11.3 ps hold (both corners), and
the final stage's report at SS reads +14.9 ps setup. The paths that the
repair mended were the readout bus between its two stages, the broadcast
copies into the partitions' pins, the APB request word into the register
file (a 693 ps crossing bound) and the register file's ``idle`` status,
which ORs busy flags from across the die.
