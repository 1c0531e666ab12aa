R22: port budgets on the routed wires in the routing and ECO stages
===================================================================

R20 left the base revision's flat timing 0.015 ps short of hold at FF, on
``daq_in[47]`` into ``u_daq.west_stage[47]``, although the top's ECO pads
the readout inputs to an 8 ps margin. This run traces the gap to the
register that the port budgets count from, and fixes how the routing and
ECO stages read the constraints.

Cause
-----

The port budgets count from the mean clock arrival, and the SDC fixes it
when it is read, as one reference register near the mean. The routing stage
reads the constraints again after detailed routing, and the ECO stage reads
them on the routed database, both right after an extraction. But the timer
takes an extraction only from a SPEF file, so the routing stage chose its
reference on the global-route estimates, and the ECO stage, whose database
carries no estimates, chose it with no wires at all. The ECO picked
``u_outer_buffer.stage[12]``. On the routed wires its clock arrives later
than that of the register the final report picks
(``u_inner_buffer.entry[2484]``, at the mean), by 12.9 ps at FF and 7.9 ps
at SS (late arrivals 279.7 against 266.8 ps, and 442.4 against 434.5 ps).
Against a late reference an input's hold looks easier, so the ECO padded
``daq_in`` short. On the R20 layout the flow's final report read::

  231.9   clock network delay (propagated)      reference, FF
  280.5   clock network delay (propagated)      u_daq.west_stage[47]/CLK
    1.2   slack (MET)

against 8 ps in the ECO's own session, and sign-off read +3.8 ps. The flat
run, whose mean arrival takes in the partitions' registers too, puts its
reference 1.2 ps earlier (230.7 ps) and read -0.015 ps.

Fix
---

``flow/stages/route.tcl`` and ``flow/stages/eco.tcl`` now write the
extraction to a SPEF file and read it back before the constraints. Nothing
else changed. The final accumulator's layout came out bit for bit equal to
R20's, and the pairing's differs by one cell. In the tops, the routing
stage already padded ``daq_in`` against the right reference (at least
22.3 ps of hold at FF on ``6_route.odb``), the ECO took those buffers off
and padded again, and every bit ends with 16 ps or more, since all bits
need about the same delay and each buffer adds 16 to 20 ps at FF. Setup on
``daq_in`` at SS falls from about 50 ps to 13 to 15 ps in the flow.

=================================  ==============  ==============  ==============  ==============
flow's final report                base, R20       base, R22       final, R20      final, R22
=================================  ==============  ==============  ==============  ==============
top cells                          49,142          48,157          48,223          49,163
top cell area                      7,666.2 um2     7,764.0 um2     7,612.4 um2     7,722.6 um2
top setup / hold                   +14.0 / +33.2   +6.8 / +33.0    +16.7 / +31.2   +12.9 / +31.6
``daq_in`` hold at FF, worst       +1.2 ps         +16.1 ps        --              +19.0 ps
``daq_in`` setup at SS, worst      +50.3 ps        +14.5 ps        --              +13.0 ps
hold buffers off ``daq_in``        1,858           1,030           1,311           1,967
accumulator setup / hold           +1.4 / +35.9    +1.6 / +35.9    +17.2 / +35.1   equal
=================================  ==============  ==============  ==============  ==============

The base top's worst setup path is now ``u_accum0/cfg_rdata[8]`` into
``u_regfile.response_data[8]``, of the read-data family that step 1 of
``flow/ankaa_kf/eco.tcl`` skews for bits 4 and 5. The ECO's setup repair
stopped at +6.8 ps against its 13 ps margin, with its second round undone
for too little gain.

The flow still reads the top's outputs about 50 ps more pessimistically
than sign-off (+50.8 ps on ``scan_out[7]`` against +102.8 ps). Both setup
and hold of the outputs read worse in the flow, so the reference register
does not explain it. It was not traced further, since it errs on the safe
side.

Sign-off
--------

Every level of both revisions ran ``signoff run --record`` on the layouts
of commit b1ae46e (excerpts in runs/signoff). The first run of the final
top was killed by the machine's memory limit while a CI run shared the
machine, and was run again alone beside the base top.

==================  ==================================  =====================  =====================
level               result                              setup / hold (ps)      R20
==================  ==================================  =====================  =====================
``kf_accum``        SIGNOFF PASS                        +1.3 / +12.3           +1.5 / +12.3
``kf_accum-final``  SIGNOFF PASS                        +18.3 / +9.6           +18.3 / +9.6
``kf_pairing``      SIGNOFF PASS, both revisions        +22.6 / +8.3           +22.7 / +9.7
``ankaa_kf``        SIGNOFF OPEN, latency goal only     +6.3 / +11.4           +15.3 / +3.8
``ankaa_kf-final``  SIGNOFF OPEN, latency goal only     +11.0 / +10.4          +21.1 / +10.0
==================  ==================================  =====================  =====================

The tops draw 696.5 mW (base) and 689.0 mW (final), drop 1.499% and
1.417% on VDD and 1.977% and 1.958% on VSS (13.8 and 13.7 mV, at
``u_accum3``), and catch 29 and 30 of 30 mutants. Their port registers now
lie within 8.3 and 15.9 ps of the mean arrival (17.0 and 19.6 ps in R20),
and the mean at SS is 391.5 and 402.9 ps. The VDD drop now peaks at the
north-east corner, on a hold buffer (base) and an output buffer (final)
beside the ``daq_out`` pins. The final top's worst setup path is now an
input, ``daq_in[222]`` into ``u_daq.west_stage[222]`` at +11.0 ps, behind
the new padding, and the base top's worst hold is a scan link in the
broadcast (+11.4 ps).

The project's own scripts on these layouts:

* ``make flat_timing`` and ``make final.flat_timing`` pass: +1.5 / +8.3 ps
  (base) and +17.2 / +8.3 ps (final), setup at SS and hold at FF. Both hold
  figures are a scan link inside the pairing, which both revisions share.
  The readout inputs now keep 16 ps of hold or more in the flow.
* ``make context_timing``: every ``part_id`` context passes, +1.6 / +12.3 ps
  (base) and +17.2 / +9.8 ps (final).
* The routed floorplan checks pass (utilization 63.4% and 65.6% in the
  accumulators and 65.1% in the pairing, SLVT 2.0% and 2.8%, under 0.1% at
  the tops).
* ``make clock_report``: the tops' ``clk`` registers lie at 365.0 to
  424.0 ps (base, mean 389.0) and 362.6 to 430.5 ps (final, mean 398.8) at
  SS. In R18 the base top's mean was 471.7 ps.

``make signoff`` then ran on the same build folder in 1 h 59 min. Every
partition of both revisions gave SIGNOFF PASS and both tops SIGNOFF OPEN on
the latency goal, the record check passed at every level, and every one of
the project's scripts passed in both revisions, flat timing included. It
ended::

  not signed off: ankaa_kf(OPEN)
  not signed off: ankaa_kf-final(OPEN)

A ``make -j2 ci`` on the same build folder, with the flow of b1ae46e,
passed every step in both revisions (32 min, beside the sign-off runs).

What was not done
-----------------

* The release runs and the correlation table were not repeated on the R22
  layouts.
* The gap between the flow's and sign-off's output budgets was not traced.
* The base top's setup fell from +15.3 to +6.3 ps in sign-off on a
  register-file read-data bit that step 1 of the ECO does not skew. No
  change to that step was tried.
* The pairing and the top keep their location-ordered scan chains.
