R17: the flow's extraction scaled to sign-off's, and margins from the correlation
================================================================================

R13 measured how the flow's parasitics differ from the sign-off command's and
gave a per-layer capacitance scale, but the flow kept the platform's rules
and a blanket 10 ps ECO margin. This run applies the scale in a rebuilt
layout of every level of both revisions, fixes the order in which the flow
reads constraints and parasitics, and sets each ECO margin from the
correlation table.

Changes
-------

* The routing, ECO and final stages extract with a copy of the platform's
  rules whose coupling and fringe capacitance is scaled per layer (M2 0.82,
  M3 0.94, M4 0.95, M5 0.95, M6 1.04, M7 1.06). The Makefile writes the copy
  into the build folder with ``flow/scale_rules.py``, and the stages that
  use it depend on its content (commit f9b864a).
* The SDC is read after the parasitics in the routing stage (after
  detailed routing, before the routed repair), the ECO stage, the final
  report, the partition views and flat timing. The port budgets count from
  the mean clock arrival that the SDC computes when it is read, and R13
  found the top's input budgets about 13 ps optimistic when that arrival
  came from placement estimates.
* The partitions repair setup to 10 ps while routing, down from 30 ps. The
  30 ps covered a path inside ``u_accum2`` that flat timing read 27 ps worse
  than the partition alone (R09), which the RTL change of R12 removed.
* The accumulator's ECO repairs setup to 1 ps and the top's to 7 ps, the
  largest gaps of R13's table with the scaled rules. The top's margin was
  raised to 13 ps during this run (below).

Rebuilding both revisions at every level took 4 min 29 s
(``make -j2 layout final.layout``).

What failed along the way
-------------------------

The first sign-off run of the base accumulator failed one electrical item::

  FAIL  electrical   11 of 13 items passed, 335 s
          fail slew/func/SS: 1 pins over; worst g_column[0].u_outer_bank.peak$_SDFF_PP0_/SE 0.3327 ns (at most 0.32)

The pin is the far load of a scan enable leaf net with 33 loads, about
100 um from the others. The function constraints hold ``scan_en`` at 0, so
the routed repair never judged that net, and the lower routing margin had
changed the tree. The accumulator's ECO now repairs the scan enable leaves
for slew under the shift constraints with ``scan_en`` free (one buffer in
the base accumulator, nothing in the final one, whose layout stayed bit for
bit the same). The second run passed.

The first full run of the final top then failed setup by 1.7 ps::

  FAIL  slack        35 of 36 items passed, 248 s
          fail setup/func/SS: -0.001749 ns (at least 0), u_daq.west_stage[151]$_DFF_P_/QN to u_daq.daq_out[151]$_DFF_P_/D; 1 of 25170 endpoints miss, by 0.001749 ns in all

The flow had read +9.3 ps on the same path, so the top's 7 ps margin from
R13 was too small. The base top passed at +2.3 ps, on the broadcast into
``u_accum0/bc_inner_data[46]``, which the flow read at +15.8 ps. R13 had
compared only the 20 to 26 worst paths of each level, and neither kind of
path was among them. The comparison of this run (below) gives 12.5 ps as
the largest gap, so the top's ECO margin is now 13 ps (commit b357910). The
ECO stage and the tops were built again, and a run of the sign-off
command's slack and electrical checks read +3.4 ps (base) and +8.4 ps
(final) before the full runs.

In a scratch session, power recovery (``repair_timing -recover_power``)
before the accumulator's ECO cut the final accumulator's cell area by
57 um2, which is about the 0.6 point that its utilization is over the
flow's 70%. It spent the setup slack down to +2.2 ps and left 12 router
markers, so it was not taken.

Correlation on the new layouts
------------------------------

``make extraction_data`` links each revision's routed levels and their
sign-off runs into one folder, and ``make extraction_table`` times the
worst paths of both extractions through the same pins, as in R13 (setup at
SS, hold at FF, in ps):

==========  ======  ========  =====  ==============================  ===================
level       corner  revision  paths  difference (mean, least, most)  worst slack,
                                                                     flow / sign-off
==========  ======  ========  =====  ==============================  ===================
kf_accum    SS      base      26     -0.2, -2.9, +1.4                +1.3 / +1.8
kf_accum    FF      base      21     -0.2, -3.2, +0.5                +8.5 / +8.7
kf_accum    SS      final     26     +0.6, -1.3, +2.0                +19.2 / +19.6
kf_accum    FF      final     23     +0.1, -1.4, +1.5                +8.8 / +9.1
kf_pairing  SS      both      21     +0.4, -0.6, +1.6                +22.7 / +22.6
kf_pairing  FF      both      33     -0.4, -1.5, +0.3                +9.8 / +9.7
ankaa_kf    SS      base      25     -0.2, -12.5, +2.4               +9.4 / +3.4
ankaa_kf    FF      base      22     -0.4, -3.9, +0.2                +11.4 / +11.5
ankaa_kf    SS      final     33     -0.6, -10.7, +3.5               +11.6 / +8.4
ankaa_kf    FF      final     26     -0.2, -0.7, +0.2                +8.8 / +8.8
==========  ======  ========  =====  ==============================  ===================

Before the scale, R13 read the partitions' setup 3.4 to 3.8 ps pessimistic
on average. Now the mean gap is under 1 ps at every level and corner, and
the partitions' worst slack agrees within 0.5 ps. At the top, the worst
paths still read up to 12.5 ps better in the flow. The largest gaps, with
the columns of R13 (launch, capture, cells and wires give how much later
each part is in sign-off):

::

  start                              end                         flow   sign-off  diff   launch  capture  cells  wires
  u_broadcast.bc_inner_data[190]/QN  u_accum0/bc_inner_data[46]  +15.9  +3.4      -12.5  +12.1   +1.5     -3.0   +4.9   (base)
  u_broadcast.bc_inner_data[172]/QN  u_accum0/bc_inner_data[28]  +24.7  +14.0     -10.7  +5.9    -2.0     -2.7   +5.4   (final)
  u_daq.west_stage[33]/QN            u_daq.daq_out[33]/D         +20.4  +12.2     -8.2   +4.0    +1.3     -2.5   +8.0   (final)
  u_daq.west_stage[160]/QN           u_daq.daq_out[160]/D        +15.7  +8.4      -7.3   +3.2    +1.3     -2.1   +7.6   (final)

Both are long wires across the die: the broadcast runs west to east along
the north corridor to the partitions' pins, and the readout bus's second
stage crosses the whole outline. Sign-off's extraction gives them 5 to 8 ps
more wire delay, and its clock reaches the broadcast registers at the
corridor's east end up to 12 ps later, though the clock nets' total
capacitance is 6% lower in sign-off. As R13 found on
``u_accum0/cfg_rdata[5]``, sign-off lumps a long segment's capacitance at
its far node, and no per-layer scale moves capacitance along a net. The
top's margin covers this gap; the partitions need none beyond 1 ps.

Sign-off
--------

Every run used ``--record``, so runs/signoff.csv holds these figures.

==================  =============================  ======================  ======================
level               result                         setup / hold (ps)       before (R12, R15, R16)
==================  =============================  ======================  ======================
``kf_accum``        SIGNOFF PASS                   +1.8 / +8.6             +7.3 / +8.2
``kf_accum-final``  SIGNOFF PASS                   +21.1 / +9.1            +26.8 / +9.1
``kf_pairing``      SIGNOFF PASS (both revisions)  +22.7 / +9.7            +46.9 / +8.1
``ankaa_kf``        SIGNOFF OPEN                   +3.4 / +11.5            +11.2 / +11.3
``ankaa_kf-final``  SIGNOFF OPEN                   +8.4 / +8.8             +3.4 / +11.2
==================  =============================  ======================  ======================

Cell area fell at every partition, since the routing stage no longer
repairs to 30 ps: the base accumulator from 4,275.5 to 4,219.7 um2, the
final one from 4,614.8 to 4,598.5 um2 and the pairing from 8,436.4 to
8,318.5 um2. The final accumulator's routed utilization (the flow's
floorplan check) fell from 70.9% to 70.6%, still over the flow's 70%, and
stays listed. The base accumulator keeps only 1.8 ps of setup, which the
flow now predicts within 0.5 ps.

Both tops fail only the listed latency goal (158 cycles against 90), as in
R15 and R16, so both are SIGNOFF OPEN. Their other figures:

================================  ==============================  ==============================
figure                            base top                        final top
================================  ==============================  ==============================
worst setup path                  ``u_broadcast.bc_inner_data``   ``u_daq.west_stage[160]`` to
                                  ``[190]`` to ``u_accum0``       ``u_daq.daq_out[160]``
power at the workload, TT         689.3 mW (689.6 in R15)         690.9 mW (691.2 in R16)
static IR drop, VDD / VSS         1.405% / 1.960%                 1.396% / 1.967%
port registers from mean arrival  13.5 ps                         28.8 ps
mutants caught                    29 of 30 (control 15 of 20)     30 of 30 (control 15 of 20)
top's own cell area, cells        7,711.4 um2, 48,212             7,709.2 um2, 49,321
================================  ==============================  ==============================

The tops were synthesized again, since the partitions' views changed, and
their layouts differ from R15 and R16 throughout. The final top's port
registers now stand 28.8 ps from their mean arrival, against 16.8 ps in
R16 and the limit of 34.7 ps, because the routed repair moved the clocks of
late readout registers. The VSS drop stays at 1.96% and 1.97% of the 2.0%
share, at ``u_accum3`` as in R14. Flat timing (``make flat_timing``) reads
+1.3 / +8.5 ps (base) and +10.0 / +8.8 ps (final) for func setup at SS and
hold at FF, every ``part_id`` context of the base accumulator +1.3 / +8.5 ps
and of the final one +19.2 / +8.8 ps, and ``make frozen_floorplan`` finds
the same SRAM and partition places and grid shapes as in R16. Scan shift
passes all 16 chains with 42,415 (base) and 44,111 (final) flops.

``make signoff``
----------------

``make signoff`` then ran on the same build folder (design files of commit
b357910, every layout up to date) in 92 min 14 s, one sign-off run at a
time. Every partition of both revisions gave SIGNOFF PASS, both tops
SIGNOFF OPEN on the latency goal, and the record check passed at every level, so the runs
above repeat within 2%. The four-state check, the internal assertions, scan
shift, equivalence, flat timing, the ``part_id`` contexts, the clock report
and the frozen floorplan passed in both revisions. The routed floorplan
check failed only on the final accumulator's listed utilization::

  not signed off: ankaa_kf(OPEN)
  not signed off: ankaa_kf-final(OPEN) final.kf_accum.check_final

This is the first run of the target since commit 7f73a8e, which counts a
level only at SIGNOFF PASS. It no longer reports an OPEN top as passed.

What was not done
-----------------

* Only the worst 21 to 33 paths of each level, corner and revision were
  compared, so a larger gap elsewhere is possible. TT was not compared.
* Via resistance and the lumping of long segments are not corrected in
  the flow's rules. The top's 13 ps margin stands in for them.
* The partitions' hold margins stay at the level's 8 ps, above every hold
  gap of the table (3.9 ps at most).
* The release runs (``--release``) were not repeated on the R17 layouts,
  nor was ``make signoff`` run from a clean clone.
