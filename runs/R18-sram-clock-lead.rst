R18: SRAM clock lead, the readout inputs' hold repaired on the routed tree, and the latency rule
===================================================================================================

After R17 the final accumulator's routed utilization stood at 70.6%, over
the flow's 70%, and the base top kept only 3.4 ps of setup. This run finds
the cause of the first in the SRAMs' hold, and of the second in hold buffers
that the top's routed tree no longer needs. It also corrects the latency
rule after a review of the pairing's latency bound.

Hold buffers in the final accumulator
-------------------------------------

The routed final accumulator of R17 held 3,561 hold buffers (290 um2, 4.3
points of its utilization), about a third of them on scan inputs. Its tree
stage, rebuilt bit for bit in a scratch folder, had 2,359, and 1,980 of
these (166 um2) led to an SRAM input within five cells, mostly through the
merge gates (``AO332``, ``AO32``) in front of the write-data pins. The
SRAM model asks for 50 ps of hold at its write pins, and the balanced tree clocked the
SRAMs about 24 ps after the bank registers behind their clock gates::

  g_column[0].u_inner_bank.write_id[5]  CLK 129.9 ps, QN 168.9 ps (FF)
  -> hold10037, _26227_, _26228_ (AO332) -> u_sram/wdata_in[5]
  u_sram/wclk 154.3 ps, hold 50.0 ps, uncertainty 8.0 ps: 33.6 ps slack, with one hold buffer

The repair put the buffers behind the merge gate, where one buffer serves
every path into the pin, so they also sat on the read-merge-write path from
``rdata_out`` to ``wdata_in``. One such path at SS carried three of them,
130 ps.

The tree step now sets a clock latency of -40 ps on the 32 SRAM clock pins
and builds it into the tree as skew (``sram_clock_lead`` in
``flow/kf_accum/clock.tcl``, commits b8eebb2 and 270d685). The lead takes
time from the register-to-SRAM paths, whose worst setup slack was 240 ps (read
address) and more, and gives it to the SRAM read paths. A scratch trial at
60 ps built a later tree overall and more area, so 40 ps was kept. The
routed tree gives the SRAMs a smaller lead than asked, since the registers
on their leaves (the read-address registers among them) came early with
them:

==================================  ===================  ===================
clock at SS (FF), routed            base accumulator     final accumulator
==================================  ===================  ===================
SRAM clock pins, mean               270.9 (160.9) ps     223.5 (138.4) ps
registers, mean                     290.6 (173.1) ps     245.7 (152.4) ps
registers, least to most            248.7 to 301.3 ps    204.7 to 254.9 ps
==================================  ===================  ===================

The final accumulator's register spread at FF rose from 17.6 ps (R17) to
35.2 ps, and is about 50 ps at SS, since the early leaves also carry
registers. Their port registers stay within 7.2 ps
(base) and 4.3 ps (final) of the mean arrival in sign-off.

Surplus hold buffers at the top
-------------------------------

The partitions' new views resynthesized both tops. The first sign-off slack
check read +0.7 ps (base) and +3.3 ps (final), on ``daq_in[78]`` and
``daq_in[121]`` into the first readout stage. Each ``daq_in`` bit ran
through four to six hold buffers, 195 ps at SS on bit 78, and kept 28 to
43 ps of hold slack at FF on the routed tree, against a margin of 8 ps, in the
single-corner session and in the flow's two-corner one alike. The clock
tree stage had added them against estimated arrivals, and the routed repair
only adds hold buffers. The top's ECO now takes the hold buffers off every
``daq_in`` bit (1,416 in the base top, 1,297 in the final one) and lets its
routed repair pad each bit again to the routed clock (step 3 of
``flow/ankaa_kf/eco.tcl``). A first version took off only the buffers that
the FF slack seemed to spare, but its own estimate missed by up to 24 ps
and the repair put 736 buffers back, so the simpler rule was kept.

Results
-------

==================================  =====================  =====================
figure                              R17                    R18
==================================  =====================  =====================
``kf_accum`` setup / hold           +1.8 / +8.6 ps         +1.3 / +8.8 ps
``kf_accum`` cells, cell area       29,511, 4,219.7 um2    28,778, 4,226.3 um2
``kf_accum`` utilization (own)      65.0%                  65.1%
``kf_accum-final`` setup / hold     +21.1 / +9.1 ps        +13.6 / +10.4 ps
``kf_accum-final`` cells, area      31,468, 4,598.5 um2    28,829, 4,321.4 um2
``kf_accum-final`` hold buffers     3,561, 290 um2         1,404, 112 um2
``kf_accum-final`` utilization      70.6% (listed)         66.5%
accumulator power, base / final     163.5 / 164.0 mW       165.0 / 163.3 mW
``ankaa_kf`` setup / hold           +3.4 / +11.5 ps        +10.1 / +10.9 ps
``ankaa_kf-final`` setup / hold     +8.4 / +8.8 ps         +13.9 / +9.0 ps
flat timing base, setup / hold      +1.3 / +8.5 ps         +2.2 / +8.1 ps
flat timing final, setup / hold     +10.0 / +8.8 ps        +11.0 / +9.2 ps
==================================  =====================  =====================

Setup and hold are the sign-off command's (func, SS and FF), from runs with
``--record``, and utilization is the project's routed floorplan check. The
``kf_pairing`` layout is bit for bit that of R17 (same DEF checksum), so its
R17 runs stand. The flow's own final report read +2.3 ps (base) and
+11.0 ps (final) for the accumulators, against sign-off's +1.3 and +13.6 ps,
so the prediction is now within 1.0 ps optimistic and 2.6 ps pessimistic.
The final accumulator's worst path is now the vote front's step into the
banks' read-address registers, which stand on the SRAMs' early leaves.

The final top gave SIGNOFF OPEN on the listed latency goal alone, with
688.1 mW at the workload, a static drop of 1.389% (VDD) and 1.958% (VSS,
13.7 mV, at ``u_accum3``), port registers within 20.0 ps of the mean
arrival, and every mutant caught (control 15 of 20). The base top gave
SIGNOFF OPEN on the same goal alone, with 695.3 mW, 1.471% (VDD, at a hold
buffer in the north-east corner) and 1.978% (VSS, 13.8 mV, at
``u_accum3``), port registers within 12.1 ps of the mean, and 29 of 30
mutants caught (control 15 of 20).

The base accumulator's tree builder met the SRAM lead by making the
registers later rather than the SRAMs earlier. Its tree stage, run again in
a scratch folder without the lead, gives 240.1 to 255.5 ps with 360 clock
buffers, and with the lead 260.6 to 308.2 ps with 602. The final one gives
250.1 to 262.6 ps with 451 buffers without the lead and 211.8 to 261.3 ps
with 320 with it. The base top balances its registers against the
partitions' insertion, so its own registers' mean arrival at SS rose from
362.5 ps (R17) to 471.7 ps. The final top's is 363.0 ps. The base block's power rose by 6.0 mW, 5.8 mW of
it in the four accumulators.

Every ``part_id`` context passes (``make context_timing``): +2.3 / +8.1 ps
in the base accumulator and +11.0 / +10.4 ps in the final one.

The latency rule
----------------

A review of the pairing's latency bound, by a reader with no part in the
design and from the specification, the plan, the RTL and the bench, found
that the rule in the Ankaa-KF interface was wrong in its second term. A
partition sends one outer peak a cycle, so every outer peak that its port
still holds when its scan ends delays the done beat, not only those in bin
63. Eight outer peaks of one partition in bin 62 take 94 cycles where the
rule gave 87. The rule now counts that backlog, the latency run adds the
event, and each directed event fails the run when it differs from the rule
(commit 71cff53). With 86 in place of 87 all five failed, and on the RTL of
both revisions the run passes::

  bench: 63 unmatched inner peaks ahead of the first match, 8 outer peaks in bin 63, outer backlog 8, latency 158 cycles
  bench: 0 unmatched inner peaks ahead of the first match, 8 outer peaks in bin 62, outer backlog 7, latency 94 cycles

The worst case stays at 158 cycles. The review also worked through the
changes that could meet 90 cycles (more inner peaks checked a cycle, an
inner list with the outer peaks streamed through it, checks against the
outer list while it loads, another scan order, fewer pipeline stages) and
found none that fits the frozen pairing box and meets the limit, since the
peak ports alone hold the last of 16 late inner peaks to about 92 cycles.
Design review item DR-16 keeps the result, and signoff/pending still lists
the goal.

``make signoff``
----------------

``make signoff`` then ran on the same build folder (design files of commit
71cff53, with the fifth latency event, every layout up to date) in
106 min 27 s, one sign-off run at a time. Every partition of both revisions
gave SIGNOFF PASS and both tops SIGNOFF OPEN on the latency goal, and the
record check passed at every level. The four-state check, the internal
assertions, scan shift (42,415 and 44,111 flops on 16 chains), equivalence,
flat timing, the ``part_id`` contexts, the clock report, the routed
floorplan checks and the frozen floorplan (16 SRAMs, 5 partitions, 45,902,
40,017 and 88,972 grid shapes) passed in both revisions::

  not signed off: ankaa_kf(OPEN)
  not signed off: ankaa_kf-final(OPEN)

``make ci``, the test command, then passed on the same build folder in
19 min 43 s.

What failed along the way
-------------------------

* The first ``--record`` run of the base top was ended by the machine's
  memory limit (its process was killed after the coverage check), while
  both tops ran beside three simulator builds. It was run again alone.
* The partial removal of hold buffers at the top (above).

What was not done
-----------------

* The release runs (``--release``) were not repeated on these layouts.
* The correlation table of R17 was not measured again. The partitions' gap
  above comes from the flow's final report and the sign-off runs only.
* The scan inputs' hold buffers (86 um2 in the final accumulator) were not
  looked at.
* The base accumulator's later tree was not corrected, since it passes and
  the run was out of time. A smaller lead, or a tree limit on the latency,
  would be the next trial.
