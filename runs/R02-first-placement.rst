R02: first placement at every level
===================================

The first pass of the flow (commit ce2a149) took all three levels through
synthesis, floorplan, scan swap, placement and scan stitch at 8 threads. The
RTL was the working tree before the accumulator and top landed, so these
figures are superseded by later runs; the run decided the next RTL change.

==========  ======  ========  ===========  ========  ========
level       cells   flops     utilization  WNS (ps)  TNS (ps)
==========  ======  ========  ===========  ========  ========
kf_accum    27,571  4,587     40.9%        +12.8     0
kf_pairing  44,863  11,308    60.4%        +29.3     0
ankaa_kf    38,106  11,183    20.9%        -471.2    -76,756
==========  ======  ========  ===========  ========  ========

Both partitions meet the clock. The top misses by far, on one structure::

    u_inner_buffer.read_slot[62] -> u_inner_buffer.head_data[9]
    18 levels, arrival 1076 ps, slack -471 ps

This is the stub buffer's read of 80 entries through one mux, spread over the
44 by 233 um west strip. Placement can't close it. The fix belongs in the
RTL: the buffer's head must be read from a structure whose select is shallow
and registered.

Also seen: the APB request crossing (``u_apb.request_addr`` to
``u_regfile.response_data``) meets its 693 ps bound by 12.7 ps only.

Not run: global route, clock tree, hold at FF.
