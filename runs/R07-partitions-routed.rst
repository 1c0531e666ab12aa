R07: partitions through the clock tree and routing to GDS
=========================================================

The flow gained three stages after placement: the clock tree
(``flow/stages/cts.tcl``), routing with repair on extracted parasitics
(``route.tcl``) and the final database with fillers, netlist, SPEF and GDS
(``final.tcl``). Both partitions ran from placement to GDS in about four
minutes each, seven threads apiece, side by side.

SRAM clock pins
---------------

The first tree took the SRAMs' clock pins off the clock net and hung them
afterwards on the nearest leaf net of the tree that is not behind a clock
gate. Most vote flops sit behind the banks' gates, so only 64 such leaves
exist in an accumulator, and the nearest one was often far from the SRAM.
The SRAM clock then came 190 ps after the flops, hold repair padded the write
data of the SRAMs, and setup failed badly:

::

  g_column[7].u_outer_bank.u_ram.u_sram/wdata_in[44]   slack -606.0 (VIOLATED)
    clock network delay (propagated) 310.4 at the launching flop
    clock network delay (propagated) 502.2 at the SRAM's wclk

The same placement with the SRAMs left on the net for the tree builder gave
+12.6 ps setup and +8.3 ps hold at the clock-tree stage, so the SRAMs now
stay on the register tree (``flow/kf_accum/clock.tcl``).

============  ===============  ==========  =========  ===========
kf_accum      SRAM clocks      setup (ps)  hold (ps)  utilization
============  ===============  ==========  =========  ===========
first tree    hung on leaves   -606.0      -205.3     71.9%
second tree   on the tree      +12.6       +8.3       62.0%
============  ===============  ==========  =========  ===========

Routing
-------

Detailed routing left no router markers on either partition. On the
repair's own extraction the accumulator ended at +13.3 ps setup and +9.8 ps
hold, the pairing at +8.3 ps and +9.3 ps (slow and fast corner together).

The first sign-off run of the pairing (the sign-off command in full, on the
routed DEF and GDS of this stage) passed every check but two: the
``record`` row, which needs a recorded run, and ``electrical``, where twelve
``SE`` pins of the radius registers had a slew of up to 0.364 ns against the
0.32 ns limit at SS. ``scan_en`` is held by case analysis in both modes, so
the repair of the routing stage had not buffered it. Its figures:

==========================  ===========
figure                      value
==========================  ===========
setup slack, func SS        +13.6 ps
hold slack, func FF         +9.3 ps
clock skew                  21.9 ps
port registers from mean    10.8 ps
clock slew at registers     28.1 ps
IR drop                     0.27%
router markers, DRC         0, 0
power                       4.70 mW
==========================  ===========

The run overlapped a rebuild of the partitions, so its later checks read a
layout one flow change newer than its first ones; it counts as a trial, and
the sign-off run of record follows on a layout that stays put.

Fixes that followed: the repair before detailed routing now also buffers
ports under case analysis (``repair_limits`` in ``tools/pnr_steps.tcl``,
with 10% of each slew limit kept in hand), and so does the repair on
extracted parasitics. The final stage's report reads the written SPEF back,
since the session's own extraction had read hold 30 to 50 ps worse than the
same SPEF read back.
