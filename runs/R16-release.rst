R16: the final top's full run and the release runs of every level
=================================================================

The machine was replaced again before this pass. ``make -j2 layout
final.layout`` rebuilt every level of both revisions from commit 17ea323
into an empty build folder in about 9 minutes, and ``make handoff
final.handoff`` wrote the hand-off views. Both checksum tables equal
handoff/base/checksums.rst and handoff/final/checksums.rst, and every
committed text view in handoff/ is equal to the rebuilt one byte for byte,
so the layouts of this record are those of R15 (the partitions those of
R12, and the base pairing that of R10). ``make frozen_floorplan`` passes on
them, with the counts of R15.

A top run needs its partitions' runs
------------------------------------

The first run of the final top on the new machine ended SIGNOFF FAIL on
the check of its levels::

  FAIL  levels       0 of 2 items passed, 0 s
          fail kf_accum: no run of its own has judged this GDS; see 'signoff help levels'
          fail kf_pairing: no run of its own has judged this GDS; see 'signoff help levels'

The sign-off command looks for each partition's own run under
build/signoff, on the same GDS and RTL, and the runs of R15 were lost with
the old machine. Without them the power check counts only the top's own
logic (29.7 mW in place of 691.2 mW) and the IR check leaves out the
partitions' currents (VSS 1.38% at the east edge in place of 1.97% at
``u_accum3``). That run's figures were therefore not kept, and the record
file was restored. ``make signoff`` already runs every partition before its
top, so only a top run started by hand is exposed to this.

Partitions, with ``--release``
------------------------------

Each partition ran with ``--release`` into its default folder, so that the
tops' level check finds it:

======================  ================  ===========
level                   result            time
======================  ================  ===========
``kf_accum-final``      SIGNOFF PASS, 29  7 min 16 s
``kf_pairing-final``    SIGNOFF PASS, 27  10 min 19 s
``kf_accum``            SIGNOFF PASS, 28  6 min 4 s
``kf_pairing``          SIGNOFF PASS, 27  11 min 2 s
======================  ================  ===========

The record check of each compares every figure with runs/signoff.csv and
passed, so the partitions' figures of R12 (R10 for the base pairing) stand.
This machine is about three times as fast as the last one for the same
runs.

The final top
-------------

``signoff run signoff/ankaa_kf-final.toml --record`` took 30 minutes. Every
check passed but the goals, where the latency goal failed::

  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_max_latency_cycles: 158 (at most 90)

The final top's bench now runs the directed latency events of B02, which it
did not in R12 (87 cycles then). The row of signoff/pending named only
``ankaa_kf``, which does not cover the configuration ``ankaa_kf-final``, so
the row now reads ``ankaa_kf*``. A run of the bench and goals checks alone
then lists the item as open. The figures, now in runs/signoff.csv:

================================  ==============================  ==============
figure                            final top, R16                  R12
================================  ==============================  ==============
setup slack, SS                   +3.4 ps                         +3.4 ps
hold slack, FF                    +11.2 ps                        +11.2 ps
worst setup path                  ``u_daq.west_stage[15]`` to     the same stage
                                  ``u_daq.daq_out[15]``
power at the workload, TT         691.2 mW                        691.2 mW
static IR drop, VDD / VSS         1.397% / 1.968% (``u_accum3``)  1.40% / 1.97%
port registers from mean arrival  16.8 ps (at most 34.7)          16.8 ps
DRC, LVS                          pass                            pass
mutants caught                    30 of 30 (control 15 of 20)     --
cell area, wire length            7,678 um2, 546,064 um           7,678 um2
================================  ==============================  ==============

The command names two of the control survivors: the clock gate of
``u_accum2``'s inner bank in column 2 held open, which the internal
assertions catch, and the pairing's ``event_end`` term, which no assertion
can see. Both are listed in tb/README.rst.

Release runs of the tops
------------------------

Each top then ran with ``--release`` into a folder of its own. At a release
an item that signoff/pending lists fails its check, so both tops fail on
the latency goal alone. Every other check passed, the record check among
them, so the base top's figures of R15 and the final top's above are
reproduced within 2%:

==================  ============================================  ===========
level               result                                        time
==================  ============================================  ===========
``ankaa_kf``        SIGNOFF FAIL, 30 passed, goals failed          28 min 3 s
``ankaa_kf-final``  SIGNOFF FAIL, 31 passed, goals failed          29 min 13 s
==================  ============================================  ===========

The base top's release reads setup +11.2 ps (``u_accum0/cfg_rdata[9]``
into ``u_regfile.response_data[9]``), hold +11.3 ps, 689.6 mW, VDD 1.391%
and VSS 1.960% at ``u_accum3``, mutants 29 of 30 (control 15 of 20) and
port registers within 9.4 ps of the mean arrival, all as in R15.
runs/signoff holds the check lines of the four partitions' release runs and
of both tops' release runs.

``make signoff`` from a clean clone
-----------------------------------

A clean clone of commit 17f0b43 (the design files of 17ea323) in a folder
of its own, with an empty build folder, ran ``make -j2 layout
final.layout`` in 6 min 38 s, partly beside the final top's release run,
and then ``make -j2 signoff`` in 98 min 42 s, so about 105 minutes in all.
Its outcome:

==================================  =====================================
step                                result
==================================  =====================================
``kf_accum``, ``kf_pairing``        SIGNOFF PASS, both revisions
``ankaa_kf``, ``ankaa_kf-final``    SIGNOFF OPEN on the latency goal;
                                    setup +11.2 / +3.4 ps, hold +11.3 /
                                    +11.2 ps, 689.6 / 691.2 mW
four-state check, internal          pass in both revisions (12 runs
assertions                          each)
scan shift at the top               16 chains, 42,415 flops (base) and
                                    44,111 (final), pass
equivalence                         every level of both revisions
flat timing, func SS / FF hold      +1.8 / +8.1 ps (base), +11.3 /
                                    +8.1 ps (final)
``part_id`` contexts                +1.8 / +8.5 ps (base), +21.4 /
                                    +9.6 ps (final)
frozen floorplan                    pass at every level
routed floorplan and scan targets   pass, but the final accumulator's
                                    utilization (70.9%, listed)
hand-off views                      checksums and text views equal to
                                    handoff/
==================================  =====================================

The record check of every run passed, so the clean clone reproduces the
recorded figures of every level within 2%, and ``make signoff`` fails only on the listed final accumulator
utilization. The make target printed "sign-off passed at every level of
the base revision" although the base top was SIGNOFF OPEN, because an OPEN
run exits 0. Commit 7f73a8e makes the target read each run's verdict from
its report and count a level only at SIGNOFF PASS. The new loop was run
on report folders holding PASS, FAIL and OPEN verdicts and on a missing
report, and flagged all but the PASS.

What was not done
-----------------

* The latency goal stays open at both tops (signoff/pending). It needs the
  pairing to check several inner peaks a cycle, an architecture change that
  has not been reviewed.
* The final accumulator's routed utilization (70.9% against the flow's
  70%) stays listed.
* The flow's extraction is still the platform's (R13 gives the scale).
* ``make signoff`` was not run again after commit 7f73a8e changed how it
  counts the levels; that change alters only the target's verdict.
