R19: correlation on the R18 layouts, the base accumulator's margin and tree, and the release runs
=================================================================================================

R18 left three questions on the base revision: the correlation table had
not been measured on the new layouts, the base accumulator kept only
+1.3 ps of setup, and its clock tree met the SRAM lead by making its
registers later, which raised the base top's insertion by about 110 ps.
This run measures the first, tries the second and third in a scratch
folder, and repeats the release runs on the R18 layouts. No design file
changed, so every layout of R18 stands.

Correlation on the R18 layouts
------------------------------

``make extraction_table`` timed the worst paths of the flow's and the
sign-off command's extraction of the R18 layouts through the same pins, as
in R17 (setup at SS, hold at FF, in ps; a negative difference means that
the flow reads more slack):

==========  ======  ========  =====  ==============================  ===================
level       corner  revision  paths  difference (mean, least, most)  worst slack,
                                                                     flow / sign-off
==========  ======  ========  =====  ==============================  ===================
kf_accum    SS      base      30     -0.8, -4.7, +5.0                +2.3 / +1.3
kf_accum    FF      base      23     +0.5, -2.7, +1.1                +8.1 / +8.9
kf_accum    SS      final     22     +1.5, -0.6, +5.0                +11.0 / +12.1
kf_accum    FF      final     22     -0.2, -0.7, +0.1                +10.4 / +10.4
kf_pairing  SS      both      21     +0.4, -0.6, +1.6                +22.7 / +22.6
kf_pairing  FF      both      33     -0.4, -1.5, +0.3                +9.8 / +9.7
ankaa_kf    SS      base      29     -2.2, -4.5, -0.6                +11.9 / +10.0
ankaa_kf    FF      base      21     -0.1, -0.5, +0.0                +11.0 / +10.9
ankaa_kf    SS      final     23     +1.8, -3.1, +4.8                +12.0 / +13.9
ankaa_kf    FF      final     22     +0.0, -0.3, +1.6                +9.2 / +9.0
==========  ======  ========  =====  ==============================  ===================

The pairing's layout is that of R17, and its rows repeat R17's to the tenth.
The mean gap stays within 2.2 ps everywhere. The top's largest gap on its
worst paths fell from 12.5 ps (R17) to 4.5 ps, because the top's worst
paths are now the readout inputs into the first stage, which R18 repaired
on the routed tree, and no longer the broadcast wires along the north
corridor. Those long wires are not among the 29 worst paths any more, so
this table does not measure their gap again, and the top's ECO keeps its
13 ps setup margin from R17. The base accumulator's largest gaps, 4.7 ps,
lie on the wires from ``g_column[0].u_inner_bank.peak`` to the inner peak
store's slot 0 (4.1 ps of wire)::

  start                             end                                     flow   sign-off  diff  launch  capture  cells  wires
  g_column[0].u_inner_bank.peak/QN  u_inner_store.g_slot[0].entry[8][21]/D  +10.4  +5.6      -4.7  +0.2    -0.7     -0.3   +4.1

The base accumulator's ECO margin
---------------------------------

The accumulator's ECO repairs setup to 1 ps, the largest optimistic gap of
R13. With R18's 4.7 ps, a margin of 5 ps was tried on the R18 database.
The routed repair resized 9 cells, added one buffer and took the flow's
worst slack from +2.3 to +2.4 ps, on ``u_config.bin_origin[0]`` into
``u_inner_front.product_phi[11]``. That path is a ripple of eleven
``FAx1`` cells and their inverters (497 ps of its 593 ps of data path),
which sizing cannot shorten, and about 30 paths lie within 10 ps of it
(the table above). The
margin therefore does not decide the base accumulator's setup, and the
layout was rebuilt with 1 ps, bit for bit that of R18 (same DEF checksum).
The comment in ``flow/kf_accum/eco.tcl`` now gives this reason. Since the
stages follow their scripts' content, that change rebuilt both
accumulators from the ECO stage on and both tops from synthesis, and every
DEF and GDS of both revisions came out with R18's checksum.

The base accumulator's tree
---------------------------

The clock tree stage was run again from the R18 placement of each
revision in a scratch folder, with other SRAM leads and tree options. The
table gives the tree builder's clock buffers, its deepest level, its own
latency estimate at the registers, the hold buffers of the whole stage,
and the worst setup slack at the stage's end (SS, placement estimates):

===============================  ========  ======  ===============  =============  =========
trial                            buffers   levels  latency (ps)     hold buffers   setup
===============================  ========  ======  ===============  =============  =========
base, no lead                    360       8       240.1 to 255.5   1,969          +2.0
base, lead 20 ps                 335       7       227.0 to 261.6   985            +5.9
base, lead 30 ps                 626       13      307.7 to 344.3   1,651          -1.3
base, lead 40 ps (R18)           602       11      260.6 to 308.2   1,270          -6.8
base, 40 ps, clusters of 48      513       11      251.2 to 298.3   1,181          +6.1
base, 40 ps, leaf slew 45 ps     548       12      301.0 to 349.0   1,284          +4.0
final, no lead                   451       8       250.1 to 262.6   2,359          +22.2
final, lead 20 ps                629       12      289.3 to 317.8   1,586          +13.6
final, lead 30 ps                612       11      259.2 to 296.8   1,085          +5.7
final, lead 40 ps (R18)          320       8       211.8 to 261.3   411            +16.7
final, 40 ps, clusters of 48     525       9       230.5 to 280.1   730            +9.9
===============================  ========  ======  ===============  =============  =========

The tree builder gives one of two shapes. In the shallow one (7 or 8
levels, 320 to 451 buffers) it meets the lead where the SRAMs' own
branches allow it. In the deep one (11 to 13 levels, about 600 buffers) it
meets the lead by adding delay cells above the registers' leaves, which is
the base tree of R18. Which shape comes out does not follow the lead: the
base revision is shallow at 0 and 20 ps and deep at 30 and 40, the final
one shallow at 0 and 40 and deep at 20 and 30. Neither a cluster size of
48 (the shallow trees' largest leaves) nor a leaf slew of 45 ps (their
largest) kept the tree shallow. No single lead gives both revisions the
shallow tree, and a lead for each revision would rest on these draws alone,
so neither was taken.

A lead built by hand was also tried on the balanced tree (no lead). Each
SRAM has a leaf buffer of its own, since its clock pin is 25 fF. Moving the
SRAM pins onto their leaf buffers' input nets made them later (mean 282 ps
against the registers' 262 ps), since those nets then drive the pins'
capacitance over the leaf's wire. Feeding each SRAM's leaf buffer from one
level higher gave a lead of 13 ps (base) and 16 ps (final), but the loaded
nets made other registers up to 17 ps later. Neither was taken.

The base accumulator therefore keeps the R18 tree, its setup of +1.3 ps and
the base top's insertion of 471.7 ps at SS. Both stay open items in the
README.

Hold buffers on the scan inputs
-------------------------------

R18 left the scan inputs' hold buffers unexamined. A session on each routed
accumulator followed every ``SI`` pin back to the flop that launches it:

==================================  ===============  ===============
figure                              base             final
==================================  ===============  ===============
hold buffers, all                   2,174, 181 um2   1,404, 112 um2
hold buffers on scan links          1,536, 127 um2   992, 77 um2
padded scan links                   1,129            891
scan links within one clock leaf    2,327            3,077
scan links between two leaves       2,424            2,098
padded links within one leaf        0                0
padded links between two leaves    1,096            863
clock leaves holding scan flops     350              212
==================================  ===============  ===============

Every padded link joins two flops on different leaves of the tree (33 and
28 more lie on links from a scan input port). The chains are stitched by
location after global placement, before the tree exists. A chain runs
north and south along a strip of about 3.8 um, about the width of one
leaf's flops (median 3.9 um in the base accumulator, 5.8 um in the final
one), and the leaves beside each other along the strip interleave, so
about half the links cross from one leaf to another. Those whose capture
leaf is later than the launch leaf need padding at FF. A chain that takes whole
leaves in turn, stitched after the tree, would cross about one leaf
boundary per leaf (about 350 in the base accumulator) instead of 2,424.
That changes the scan stage of every level and was not tried in this run.

Release runs on the R18 layouts
-------------------------------

Every level of both revisions ran ``signoff run --release`` on the R18
layouts, the partitions into their own folders (so that the tops' level
check finds them) two at a time, and then the tops:

======================  ==================================  ===========
level                   result                              time
======================  ==================================  ===========
``kf_accum``            SIGNOFF PASS, 28 passed             12 min 48 s
``kf_accum-final``      SIGNOFF PASS, 29 passed             13 min 45 s
``kf_pairing``          SIGNOFF PASS, 27 passed             18 min 17 s
``kf_pairing-final``    SIGNOFF PASS, 27 passed             18 min 6 s
``ankaa_kf``            SIGNOFF FAIL, 30 passed, goals      30 min 28 s
                        failed
``ankaa_kf-final``      SIGNOFF FAIL, 31 passed, goals      31 min 26 s
                        failed
======================  ==================================  ===========

The record check passed in every run, and every figure equals R18's. Setup
is +1.3 and +13.6 ps in the accumulators, +22.7 ps in the pairing and
+10.1 and +13.9 ps at the tops, hold +8.8, +10.4, +9.7, +10.9 and +9.0 ps.
The tops draw 695.3 and 688.1 mW and drop 1.471% and 1.389% on VDD and
1.978% and 1.958% on VSS (13.8 and 13.7 mV, at ``u_accum3``). At a release
an item that signoff/pending lists fails its check, so the tops fail on
the latency goal alone, as in R16::

  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_max_latency_cycles: 158 (at most 90) [open: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL ankaa_kf-final (not signed off): 31 passed; failed: goals; not applicable: antenna, faults

The base top's first release run ran beside the final top's and was
killed for memory after 4 minutes, just after its bench check. It ran again alone,
and its figures are those above. Two top runs side by side had fitted in
R18 without ``--release``.

What was not done
-----------------

* The correlation compares only the worst 21 to 33 paths of each level,
  corner and revision, and not TT.
* The tree trials stopped at the clock tree stage, so their setup and hold
  figures are placement estimates, and none was routed.
* ``make signoff`` was not run again, since no design file changed after
  R18.
