R11: the top's ECO, its sign-off run, and the cause of the final revision's flat miss
=====================================================================================

Run R10 left one miss at the top: setup in function at SS, -4.0 ps on
``u_accum0/cfg_rdata[5]`` into ``u_regfile.response_data[5]``, where the
flow's own extraction read +0.8 ps. This run adds an ECO stage to the flow
and runs the sign-off command in full on the top it gives. The layout was
built by commit c6a1ea0; commit d1574c1, which changes only what the
partitions' ECO step logs, rebuilds every level of it bit for bit (the same
DEF and GDS checksums).

Why the flow missed it
----------------------

The flow's timer, given the sign-off command's own SPEF of the R10 layout
in place of the flow's, reads nearly the sign-off figure (-3.8 ps against
-4.0); on the flow's SPEF it reads +3.4 ps on the same path. The gap is the
extraction's: the sign-off extraction gives the net from the partition's
``cfg_rdata[5]`` to its first buffer 13.1 fF where the flow's gives 11.9,
and the clock into ``u_accum0`` 7 ps more delay, though its capacitance
summed over all nets is 7.5% lower. ::

  path through u_accum0/cfg_rdata[5]     flow SPEF    sign-off SPEF
  u_accum0/clk arrival (ps)              179.0        186.5
  u_accum0/cfg_rdata[5] arrival (ps)     831.8        841.0
  slack (ps)                             +3.4         -3.8

The routing stage's repair had stopped there with every cell of the path
already sized, and a first trial of the ECO with setup repair alone, to a
10 ps margin, stopped at +3.6 ps for the same reason.

The ECO stage
-------------

``flow/stages/eco.tcl`` runs between routing and the final database and
sources the level's edits in ``flow/LEVEL/eco.tcl``; the partitions have
none, and pass their routed databases on unchanged. The top's edits, each
with its reason in that file:

1. Useful skew: bits 4 and 5 of the read-data register, the two within
   10 ps of zero in R10, each get a clock buffer of their own (BUFx2, RVT),
   placed and routed incrementally. The register's only other reader is the
   APB slave's ``prdata``, through the crossing that ``set_max_delay
   -ignore_clock_latency`` bounds, and its own enable, so the later clock
   costs no other setup path.
2. Setup repair to a 10 ps margin on parasitics extracted exactly for every
   net, hold to the level's 8 ps, with the changed nets routed
   incrementally and the last router markers mended.

The flow's setup at SS went from +0.8 to +10.6 ps and hold from +10.8 to
+12.0 ps, with no router markers and no wiring faults. ``make
LEVEL.check_final`` now also fails when the ECO's log has router markers or
wiring faults left, or no count at all; it was seen to fail on a log with a
count of 3, on one with a second count of 2, and on one with no counts.

The same stage on the final revision's top reached +6.1 ps of its 10 ps aim.

Sign-off
--------

A timing run of the sign-off command alone (``--only
slack,clocks,electrical``) on the ECO'd layout read +8.3 ps of setup (now
``daq_in[264]`` into the readout bus's first stage) and +11.3 ps of hold,
with port registers within 18.1 ps of the mean arrival at SS. The full
run's check lines are in ``runs/signoff/ankaa_kf.txt`` and its figures in
``runs/signoff.csv``:

::

  PASS  slack        36 of 36 items passed, 425 s
  PASS  clocks       16 of 16 items passed, 1545 s
  PASS  ir           2 of 2 items passed, 1556 s
  PASS  lvs          7 of 7 items passed, 2618 s
  PASS  drc          3 of 3 items passed, 4300 s
          note: the deck ran on 176 of the die's 880 windows; --seed draws others
  SIGNOFF PASS ankaa_kf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off: setup +8.3 ps (``daq_in[264]`` into
``u_daq.west_stage[264]``, func at SS), hold +11.3 ps (``pwdata[12]`` into
``u_apb.request_wdata[12]``, FF), port registers within 20.2 ps of their
mean (FF), clock slew 34.5 ps at TT, IR drop 1.39% on VDD and 1.96% on VSS
(at ``u_accum3``) against the top's 2.0% share, 688.9 mW at TT with the
SRAM load, no DRC marker outside the deck's stock rules on the fifth of the
die that the command draws, and LVS clean. R10's record gave the top's drop
as 1.39%, which is this run's VDD figure; the grid did not change between
the two runs, and VSS, at 1.96%, leaves little of the share.
The run took 72 minutes, 43 of them in DRC.

The project's own scripts on the same layout (``make flat_timing
clock_report ankaa_kf.scan_shift ankaa_kf.equiv``):

==========================  ==================================================
script                      result
==========================  ==================================================
flat timing, func SS        setup +9.3 ps (was +1.5), hold +26.2 ps
flat timing, func FF        setup +160.5 ps, hold +8.1 ps
flat timing, shift SS, FF   setup +84.7 and +381.7 ps, hold +26.2 and +8.1 ps
scan shift, top             16 chains, 42,035 flops, pass
equivalence, top            routed netlist equal to the RTL
clock, top at SS            flops 406.8 to 460.0 ps; without the two
                            read-data flops of the ECO, 406.8 to 442.6 ps
                            (35.7 ps of skew, as before)
==========================  ==================================================

The top's skew across all its flops is now 53.1 ps at SS: the two
read-data flops that the ECO delays on purpose arrive at 459.2 and 460.0 ps,
and the next latest at 442.6 ps. The sign-off command's check of the port
registers, which holds them within 30 ps of their mean, passes with 18.1 ps.

The final revision's flat miss
------------------------------

The final revision's flat timing misses by -17.7 ps inside ``u_accum2``
(configuration register ``base_factor[1]`` to ``u_outer_front.vote_offset[24]``),
where the final accumulator alone reads +12.1 ps. The flow's delay
calculation shows why: its timer adds a delay where inputs of one gate
switch together, and on this path that delay is 6.5 ps on one gate
(``_32538_``, OA33x2) flat and 0.14 ps in the partition alone. The
partition alone, with ``part_id`` held at 2 by case analysis as the top ties
it for ``u_accum2``, reads the same -17.7 ps; with ``part_id`` free it reads
+12.1 ps. The timer itself warns that tied pins may make gates within a
block's model switch as one. The sign-off command times the top over the
partitions' Liberty views, so it does not see this; the project's flat
timing does.

A trial, not in the flow: the final accumulator repaired on its routed
database once in each ``part_id`` context in turn (case analysis on
``part_id``, setup to a 10 ps margin), each round routed incrementally.
Contexts 0, 1 and 3 then read +10.9 to +11.5 ps and context 2 -8.1 ps, where
repair found no further gain; flat timing of the final revision read
-9.6 ps of setup, but the final top, rebuilt on the new accumulator views,
read -6.8 ps in its own report and flat hold at FF read -3.7 ps. The miss
therefore stays open in signoff/pending with its cause.
