R12: the base step out of the vote path, both revisions re-closed and signed off
================================================================================

The final revision missed flat timing by -17.7 ps in ``u_accum2`` (R11),
from the partition's base factor register, whose value follows from the
tied ``part_id``, into ``u_outer_front.vote_offset``. The flat report line
that asked for the change (``make final.flat_timing``, func at SS, layout of
commit d1574c1)::

  u_accum2/u_outer_front.vote_offset[24]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1017.06 1034.79  -17.73 (VIOLATED)

RTL changes
-----------

Both revisions take the same two changes (commits a9337ac and 3bb8d12;
eco/bend_filter.patch is regenerated against the new files).

* ``kf_accum_config`` holds the base step f * Q_STEP as a register, loaded
  together with Q_STEP. The register file writes Q_STEP only while
  STATUS.IDLE is set, so the vote path multiplies by a quasi-static register
  and carries no ``part_id`` arithmetic. The factor f itself stays a
  function of the tie-off, on the register's load path only.
* The vote front forms f * M = (f * Q_STEP) * r in its product stage, beside
  Q_STEP * r. A first build with one 16 x 10 product read -4.5 ps in the
  final accumulator's routing report (``u_inner_front.product_base[18]``,
  from the partition's input register), so the product is split over the
  low and high five bits of r, and the base stage adds both into the offset.

The bench passes all sixteen items on both revisions (event interval 648
cycles, latency 87), and the four-state check passes on both.

Layout
------

The base accumulator's routing stage then ended at -7.9 ps, on a path that
the change did not touch (``u_sequencer.mark_first`` into
``u_inner_store.g_slot[*].entry[7]``, with the store's gated clock 43 ps
ahead of the sequencer's). Its repair had stopped with cell area priced at
the default rate. The accumulator's ECO step (flow/kf_accum/eco.tcl) now
repairs setup on the routed database to a 10 ps margin on exact extraction,
with area priced at 10 % for 1 % of the period: +1.8 ps in the flow, and
+7.3 ps of setup and +8.2 ps of hold in the sign-off command's timing alone.
The final accumulator, at +21.4 ps, goes through the same step unchanged in
timing. The pairing partition's layout is unchanged: both revisions rebuild
its GDS bit for bit as signed off in R10 (MD5 b7bf5e92...).

Flow figures, at SS (setup) and SS/FF (hold) on the flow's extraction:

==============  ==================  ==================  ====================
level           base setup / hold   final setup / hold  cells, base / final
==============  ==================  ==================  ====================
kf_accum        +1.8 / +31.9        +21.4 / +30.8       29,946 / 31,988
kf_pairing      +41.5 / +25.4       +41.5 / +25.4       49,453 / 49,453
ankaa_kf        +7.1 / +33.3        +11.3 / +33.2       49,824 / 49,362
==============  ==================  ==================  ====================

The project's own checks
------------------------

==============================  ====================  ====================
check                           base                  final
==============================  ====================  ====================
flat timing, func SS setup      +1.8 ps               +11.3 ps
flat timing, func FF hold       +8.1 ps               +8.1 ps
flat timing, shift SS / FF      +92.8 / +8.1 ps       +84.6 / +8.1 ps
per-context check, SS setup     +1.8 ps, all four     +21.4 ps, all four
per-context check, FF hold      +8.5 ps, all four     +9.6 ps, all four
frozen floorplan                --                    equal at every level
==============================  ====================  ====================

The worst flat path of the base revision is the accumulator's own
(``u_inner_store.dropped[0][7]``, +1.8 ps in every instance), so the
partition's thin margin shows at the top too. The final revision's flat
miss is closed: its worst flat path now reads +11.3 ps, and the four
``part_id`` contexts of the accumulator read alike, since no path of the
vote pipeline depends on the tie-off any more.

Release bars
------------

``signoff run signoff/kf_pairing.toml --release`` on the R10 layout passed
(27 checks). Beyond a normal run it judged the record check: every figure of
the run must be in runs/signoff.csv and within 2% of it (a slack within 2%
of the period), and no figure may be unrecorded. A release also fails any
level against which signoff/pending holds a row, leaves out extra benches,
and runs the faults marked for a release. Both bars are listed in
signoff/pending so that they are met before the release.

Sign-off
--------

Every run is ``signoff run signoff/CONFIG.toml --record`` on the layouts of
commit 73ab46b, one at a time. The check lines are in runs/signoff/ and the
figures in runs/signoff.csv.

==================  ==============================================================
configuration       verdict
==================  ==============================================================
kf_accum-final      SIGNOFF PASS, 28 checks
ankaa_kf-final      SIGNOFF PASS, 31 checks, on the bench of commit 73ab46b
kf_accum            SIGNOFF PASS, 27 checks, on the bench of commit a751ff7 (B02)
kf_pairing-final    SIGNOFF PASS, 26 checks, on the bench of commit eb36edf (B03)
ankaa_kf            SIGNOFF FAIL, 28 checks, on the bench of commit fb83792 (B04)
==================  ==============================================================

=============================  ============  ============  ============  ============
figure                         kf_accum      kf_accum-f    ankaa_kf      ankaa_kf-f
=============================  ============  ============  ============  ============
setup slack, func SS (ps)      +7.3          +26.8         -2.3          +3.4
hold slack, FF (ps)            +8.2          +9.1          +11.3         +11.2
port registers from mean (ps)  8.3           10.2          17.2          16.8
clock slew at registers (ps)   35.2          27.9          44.0          34.6
IR drop VDD / VSS              0.55 / 0.50%  0.73 / 0.54%  1.39 / 1.96%  1.40 / 1.97%
power at the workload (mW)     163.5         164.2         689.6         691.2
mutants caught, all / control  28/30, 18/20  27/30, 17/20  29/30, 15/20  28/30, 14/20
=============================  ============  ============  ============  ============

The final top's only setup path under 10 ps is the readout bus's
west-to-east stage (``u_daq.west_stage[15]`` into ``u_daq.daq_out[15]``),
and its VSS drop, 13.8 mV at ``u_accum3``, is the base's 13.7 mV plus the
final accumulator's 0.8 mW more (R14 gives the cause). The top counts each
partition with the power of its own sign-off run (``levels``:
``kf_accum-final`` and the release run of ``kf_pairing``, whose GDS is the
same).

The final top's full run used the bench of commit 73ab46b. With the bench of
B02, whose latency run adds directed events, a second run of the bench and
goal checks (``--only bench,goals,coverage,gatesim``) passed the bench, the
gate-level runs and coverage, and failed the latency goal at 158 cycles
against 90, which signoff/pending lists with its cause.

The final pairing's configuration holds no [frozen] table: its layout is
the base revision's bit for bit, and the command refuses to compare a
layout with itself (``error run: frozen.start is the final layout itself``
in the first attempt). The project's frozen-floorplan script and the
hand-off checksums show the two equal.

The base top's setup miss
-------------------------

A first full run of the base top was stopped once its timing had read
(the run then continued in full, below)::

  FAIL  slack        35 of 36 items passed, 462 s
          fail setup/func/SS: -0.002293 ns (at least 0), partition_reset$_DFF_P_/QN to u_accum0/rst; 1 of 25138 endpoints miss, by 0.002293 ns in all

The flow's report of the same layout gives this path +7.1 ps. The flow's
own timer reads it at +7.1 ps on the flow's SPEF with the constraints read
before or after the parasitics, and at -2.3 ps on the sign-off command's
SPEF, so the gap is extraction rather than the order of reading. Of the
9.4 ps, 7.7 ps is the launch clock: ``partition_reset`` hangs at the end of
a 16-level branch whose trunk runs on M6 and M7, where R13 found the sign-off
extraction's capacitance 4 to 6% higher than the flow's. The final top, on
its own layout, passes this path and meets setup at +3.4 ps.

The fix is not in this run. Either of two changes closes it: the top's ECO
repairing on the sign-off command's extraction (or the flow's capacitance
scaled per layer as R13 proposes), or useful skew that clocks
``partition_reset`` from an earlier leaf of the tree. Each changes the top
of both revisions, which then need new sign-off runs.

Mutants on the later benches
----------------------------

The final accumulator's and the final top's mutant checks were run again on
the benches of B03 and B04 (``--only mutants``, and for the top ``--only
bench,coverage,mutants,goals``), since the full runs above used earlier
benches:

==================  ==================================  ==================================
configuration       survivors, full run above           survivors, bench of B04
==================  ==================================  ==================================
kf_accum-final      20, 23, 34, 90, 96, 107             20, 34, 90, 107
ankaa_kf-final      7, 30, 95, 96, 101, 103, 104, 106   96, 101, 103, 104, 106
==================  ==================================  ==================================

The window survivors (23, 96 of the accumulator; 7, 30, 95 of the top) are
caught by the bend run of B03 and B04, and a new one that B03 left (105,
a window write landing in another column) by that of B04. Of the rest, the
internal assertions of ``make probes`` catch 90, 107 (accumulator) and 96,
103, 106 (top), which the sign-off command's flattened mutant check cannot
see; 20 (the store's tag reset), 34 (the second stub ID), 101 (the pairing's
``event_end``) and 104 (the outer skid register's valid bit) change nothing
that legal traffic reaches and stay listed in tb/README.rst. The top's
second run also measured the latency goal at 158 cycles, as listed.

The base top's full run ended ``SIGNOFF FAIL ankaa_kf (not signed off): 28
passed; failed: slack; open: goals``. Its setup miss is the path described
above, and the latency goal fails at 158 cycles on the bench of B02 and
later, as listed. The pending row for the setup miss was written while the
run was under way; a second run of the slack, goal and bench checks
(``--only slack,goals,bench``) then read the slack item as open. With both
rows, the top of the base revision stands at SIGNOFF OPEN, not PASS. Its
other figures: hold +11.3 ps, port registers within 17.2 ps of the mean,
IR drop 1.39% (VDD) and 1.96% (VSS) at ``u_accum3``, 689.6 mW, DRC clean on
the drawn windows, LVS clean, mutants 29 of 30 and 15 of 20 in control.
