R09: flat timing, clock report, scan shift and equivalence on the routed base revision
======================================================================================

The project's own scripts ran on each routed base revision of this pass
(``make flat_timing clock_report scan_shift equiv``). Flat timing reads the
three routed netlists of the base revision, links the top over them and
reads each level's SPEF, the partitions' with ``-path`` at every instance, one
mode and corner a session. The figures below are from the last layout of the
pass, built by commit 071b71f (the top's denser grid of R10), which
sign-off run R10 judged.

Flat timing
-----------

==========  ======  ===============  ==============
mode        corner  setup WNS (ps)   hold WNS (ps)
==========  ======  ===============  ==============
func        SS      +1.5             +26.2
func        FF      +160.5           +8.1
shift       SS      +84.7            +26.2
shift       FF      +381.7           +8.1
==========  ======  ===============  ==============

The worst setup path is now in the top's peak slices
(``gen_slice[1].u_inner_local.skid_data``). On the layout before the top's
grid change it was the readout bus into its first stage at +6.3 ps, whose
347 ps input budget counts from a mean clock arrival that flat timing takes
over the partitions' registers too.

Two earlier layouts of the pass failed here, both in ``func`` at SS:

* With the partitions repaired to a 15 ps setup margin, flat timing read
  -1.4 ps inside ``u_accum2``, from a configuration register to the vote
  offset of the inner front end::

    Startpoint: u_accum2/u_config.base_factor[1]$_DFF_P_
    Endpoint: u_accum2/u_inner_front.vote_offset[19]$_DFF_P_
      1054.3   data arrival time
      1052.9   data required time
        -1.4   slack (VIOLATED)

  The partition alone met this endpoint by +25.8 ps. Flat, the clock at both
  ends shifted by the same amount once the reconvergence credit is counted
  (41.3 ps flat against 21.5 ps alone), but the worst path to the endpoint
  was another one, whose data part was 27 ps longer: through ``_28898_``
  (OA21x2) where the partition alone found it through ``_28895_`` (XOR2x2).
  A likely cause, not confirmed, is that the top ties the partitions'
  ``part_id`` inputs, so the timer propagates those constants into the
  vote-offset logic and times other arcs of its cells than the partition
  alone. The partitions now repair setup to a 30 ps margin.
* The next top, whose own registers spread over 50.8 ps, read -10.4 ps on
  the ``daq_in`` paths above, each padded by seven hold buffers. The last
  layout's top spreads its registers over 34.4 ps and meets them.

Clock insertion and skew
------------------------

Registers and SRAM clock pins, midpoint of early and late arrival, on
extracted parasitics (``make clock_report``; flat: ``build/flat``), in ps:

==============================  ===================  ===================
level                           SS insertion, skew   FF insertion, skew
==============================  ===================  ===================
kf_accum alone                  246 to 263, 17.1     149 to 162, 13.1
kf_pairing alone                248 to 268, 20.5     150 to 166, 16.4
ankaa_kf, own registers         407 to 443, 35.7     242 to 275, 33.7
across the hierarchy (flat)     396 to 443, 46.4     242 to 275, 33.7
==============================  ===================  ===================

The top's tree reaches the partitions' clock pins at 159 to 168 ps (SS), so
that their registers stand at 396 to 421 ps, at the early end of the top's
own.

Scan shift and equivalence
--------------------------

All 16 chains shift at every level with no mismatch, no unknown bit and no
SRAM write enable active during shift: the top's chains hold 2,623 flops
(2,690 with the APB flops and two lockup latches on chain 15), 42,035 in
all. The equivalence checker proved each routed netlist equal to its RTL:
``kf_accum`` in 13 s, ``kf_pairing`` in 27 s, ``ankaa_kf`` in 9 s, with
scan_en held at 0.
