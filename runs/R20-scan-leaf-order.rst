R20: scan chains along the clock tree's leaves, and the outputs' hold buffers at the top
=======================================================================================

R19 traced the accumulators' scan hold buffers to the chain order: the
placement stage stitches by location before the tree exists, about half
the links join flops on two different clock leaves, and every padded link
was one of those. This run stitches the accumulator's chains again along
the built tree, and takes surplus hold buffers off the top's outputs,
which the new layouts exposed.

Scan chains along the leaves
----------------------------

``flow/scan_leaf_order.tcl`` runs in the tree stage right after the tree
is built, where ``flow/kf_accum/clock.tcl`` asks for it. It walks the 16
chains as placement left them, through any buffers that repair put on
them, keeps each chain's ports and port buffers, and joins the flops again
leaf by leaf: the leaves are taken west to east by their flops' mean x, and
the sequence is cut into 16 equal chains. Each chain runs north through
the western half of its leaves and back south through the eastern half,
each leaf's flops in the direction of travel, so it starts and ends near
the scan pins on the south edge as before. No chain ends on a
synchronizer's first stage. Buffers that served only a scan input are
removed (20 in the base accumulator, 6 in the final one). The pairing and
the top keep their chains, and the pairing's layout stays that of R17.

==================================  ==============  ==============  ==============  ==============
routed accumulator                  base, R18       base, R20       final, R18      final, R20
==================================  ==============  ==============  ==============  ==============
scan links between two leaves       2,424           354             2,098           211
hold buffers, all                   2,174           917             1,404           429
hold buffers on scan links          1,536, 127 um2  246, 21 um2     992, 77 um2     84, 7 um2
cells (flow report)                 28,778          27,655          28,829          27,655
cell area (sign-off)                4,226.3 um2     4,115.0 um2     4,321.4 um2     4,264.7 um2
wire length (sign-off)              279,419 um      284,152 um      224,944 um      231,987 um
setup / hold, SS / FF (sign-off)    +1.3 / +8.8 ps  +1.5 / +12.3    +13.6 / +10.4   +18.3 / +9.6
power at the workload, TT           165.0 mW        164.9 mW        163.3 mW        163.3 mW
port registers from mean arrival    7.2 ps          4.2 ps          4.3 ps          4.3 ps
==================================  ==============  ==============  ==============  ==============

The two cell counts are equal by chance (14,238 + 12,865 + 552 and
14,362 + 12,730 + 563 cells of the three flavours). The wire length grew
by 1.7% and 3.1%, and both accumulators routed with no router markers. Power barely moves, since the hold buffers sit on scan
paths that do not toggle in function. The base accumulator's setup stays
thin: its worst paths are the same wall of about 30 paths within 10 ps
as in R19.

The outputs' hold buffers at the top
------------------------------------

The new partition views resynthesized both tops. The final top's routed
repair stopped at -0.8 ps of setup in the flow, on ``daq_out[223]``::

  u_daq.daq_out[223]/CLK 435.0   QN 505.9   _10048_ (INV) 537.8
  hold13334 586.2   hold13690 612.8   output5462 705.2   daq_out[223] 713.2   required 712.4

Two hold buffers cost 75 ps on that path, which the tree stage had put
there against estimated arrivals, as it had on the ``daq_in`` bits in R18.
The sign-off command's slack check on the same layout gave every output at
least 68 ps of hold at FF, and +54 ps of setup on the worst output. Step 3
of ``flow/ankaa_kf/eco.tcl`` therefore also walks back from every
``daq_out`` port and takes off the hold buffers between the last stage
and the port buffer, and step 4 pads again where the routed clock needs
it. The next build stopped at -0.1 ps on ``scan_out[12]``, behind six hold
buffers after the pairing's scan output, so the same walk covers the
``scan_out`` ports. The hold of a scan output is the same path in both
modes, so the function-mode repair of step 4 also serves shift.

==================================  ================  ================
top, flow's final report            base              final
==================================  ================  ================
hold buffers off ``daq_in``         1,858             1,311
hold buffers off the outputs        489               443
setup before this step              +4.8 ps           -0.8 ps
setup with it                       +14.0 ps          +16.7 ps
==================================  ================  ================

The flow reads the outputs far more pessimistically than sign-off (about
50 ps on ``daq_out[223]``). The constraints pick a register near the mean
clock arrival as the budgets' reference in each session, and the two
picked different ones (``u_outer_buffer.entry[2647]`` in the flow,
``entry[1899]`` in sign-off). The gap was not traced further, since it
errs on the safe side.

Sign-off
--------

Every changed level ran ``signoff run --record`` on the layouts of commit
a09f865 (excerpts in runs/signoff). The pairing's layout is that of R17.

==================  ==================================  =====================  =====================
level               result                              setup / hold (ps)      R18
==================  ==================================  =====================  =====================
``kf_accum``        SIGNOFF PASS                        +1.5 / +12.3           +1.3 / +8.8
``kf_accum-final``  SIGNOFF PASS                        +18.3 / +9.6           +13.6 / +10.4
``ankaa_kf``        SIGNOFF OPEN, latency goal only     +15.3 / +3.8           +10.1 / +10.9
``ankaa_kf-final``  SIGNOFF OPEN, latency goal only     +21.1 / +10.0          +13.9 / +9.0
==================  ==================================  =====================  =====================

The tops draw 694.4 mW (base) and 687.4 mW (final), drop 1.403% and
1.390% on VDD and 1.977% and 1.958% on VSS (13.8 and 13.7 mV, at
``u_accum3``), keep their port registers within 17.0 and 19.6 ps of the
mean arrival, and catch 29 and 30 of 30 mutants. The base top's hold is
now on ``daq_in[47]`` into the first readout stage.

The project's own scripts on these layouts:

* ``make context_timing``: every ``part_id`` context passes, +1.4 / +12.3 ps
  (base) and +17.2 / +9.8 ps (final).
* ``make final.flat_timing`` passes: +0.1 ps setup at SS and +9.8 ps hold at
  FF. The final revision's flat setup is thin.
* ``make flat_timing`` fails the base revision by 0.015 ps of hold at FF,
  on ``daq_in[47]`` into ``u_daq.west_stage[47]``. The top's routed repair
  padded the readout inputs to its 8 ps margin in its own session, which
  sign-off reads as +3.8 ps, but the flat run counts the input budgets from
  its own mean arrival (230.7 ps at FF against the stage's 280.5 ps clock).
  signoff/pending lists it. A larger hold margin on the readout inputs in
  the top's ECO would mend it, and was not run in R20.
* The routed floorplan checks pass (utilization 63.4% and 65.6% in the
  accumulators, SLVT 2.0%).

``make signoff`` then ran on the same build folder (design files of
commit a09f865) in 81 min 43 s. Every partition of both revisions gave
SIGNOFF PASS and both tops SIGNOFF OPEN on the latency goal, the record
check passed at every level, and the four-state check, the internal
assertions, scan shift, equivalence, the ``part_id`` contexts, the clock
report and the routed floorplan checks passed in both revisions. It ended::

  not signed off: ankaa_kf(OPEN) flat_timing
  not signed off: ankaa_kf-final(OPEN)

What was not done
-----------------

* The pairing and the top keep their location-ordered chains. The
  pairing's scan hold buffers were not counted.
* The gap between the flow's and sign-off's output budgets was not traced.
* The correlation table was not measured on the R20 layouts.
* The base revision's flat hold miss was not mended (above).
* The release runs were not repeated on the R20 layouts, and the layout
  picture is still that of R18.
