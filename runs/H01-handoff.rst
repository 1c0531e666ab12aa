H01: hand-off views, frozen floorplan and clock insertion on copies of the R10 and R11 layouts
================================================================================================

This run tried the hand-off scripts before the layouts of both revisions are
built again for commit a9337ac. It read copies of the routed databases,
DEFs, netlists, SPEF and partition views: the base partitions of R10, the
base top of R11, and the final revision's three levels from before that
commit. The copies hold no GDS, so the hand-off was run with stand-in GDS
files, and its GDS step was seen only to copy and to fail on a missing file.
No figure here is from the rebuilt layouts, and every one of them must be
read again there.

Frozen floorplan
----------------

``make frozen_floorplan`` compared the final revision with the base at every
level and found no difference::

  kf_accum: macros (fakeregfile_64x64) base 16, final 16
  kf_accum: special-net shapes base 45902, final 45902
  kf_accum: supply pin shapes base 132, final 132
  FROZEN FLOORPLAN PASS kf_accum
  kf_pairing: special-net shapes base 40017, final 40017
  kf_pairing: supply pin shapes base 66, final 66
  FROZEN FLOORPLAN PASS kf_pairing
  ankaa_kf: macros (kf_accum, kf_pairing) base 5, final 5
  ankaa_kf: special-net shapes base 88972, final 88972
  FROZEN FLOORPLAN PASS ankaa_kf

It was then run on bad inputs, and failed on each with the difference or
the cause printed:

==========================================================  ==========================================
input                                                       outcome
==========================================================  ==========================================
final ``kf_accum`` DEF with one SRAM moved by one site      FAIL, the SRAM's two places printed
(``g_column[3].u_outer_bank``, 54 nm east)
final ``kf_accum`` DEF with one M6 stripe 1 um shorter      FAIL, the old and the new shape printed
final ``kf_accum`` LEF without one ``VSS`` rectangle        FAIL, the missing rectangle printed
final ``kf_pairing`` DEF with an empty SPECIALNETS          FAIL, no special-net shape found
a final DEF that does not exist                             FAIL, the file named
``kf_pairing`` with a macro master that it does not hold    FAIL, no macro found
final ``kf_pairing`` DEF with a shield wire on ``VSS``      FAIL, the unread ``+ SHIELD`` named
==========================================================  ==========================================

Through make, a moved SRAM and a missing ``kf_pairing`` DEF failed the
target with both levels named.

Hand-off views
--------------

The top's LEF and its Liberty at SS, TT and FF were written by the views
stage on each revision's top, one corner a session, in 10 to 11 s each. The
LEF is 136 kB and each Liberty 2.2 to 2.3 MB. ``make handoff`` and ``make
final.handoff`` then wrote all views of the three levels in 25 and 26 s.
The SDC of each mode at each level is 140 to 365 kB, and ``handoff/base``
held 8.5 MB of text views. No view of this run is committed.

As a read-back, OpenSTA loaded the base hand-off (the top's netlist with the
partitions' Liberty at SS, the SDC of the function mode and the SS SPEF)
and timed it with no error beyond the fillers and taps that have no Liberty.
It read +10.8 ps of setup, which is a check that the views fit together and
not a sign-off figure.

Removing the first line of each text view was checked on a LEF, a Liberty
file, an SDC and a netlist, and a file without the layout tool's stamp line
keeps its first line.

Clock insertion
---------------

``flow/clock_report.tcl`` now reports ``pclk`` beside ``clk``. Midpoint of
early and late arrival at the top's own registers, extracted parasitics:

===========  =====  ======  ===================  =========  =========
revision     clock  corner  registers (ps)       mean (ps)  skew (ps)
===========  =====  ======  ===================  =========  =========
base (R11)   clk    SS      406.8 to 460.0       426.5      53.1
base (R11)   clk    FF      241.6 to 281.0       257.6      39.3
base (R11)   pclk   SS      109.4 to 112.0       110.6      2.6
base (R11)   pclk   FF      63.1 to 64.6         63.9       1.5
final        clk    SS      354.9 to 401.3       363.1      46.4
final        clk    FF      217.3 to 252.1       224.1      34.8
final        pclk   SS      119.7 to 122.4       121.2      2.8
final        pclk   FF      69.9 to 71.8         70.8       1.9
===========  =====  ======  ===================  =========  =========

The base ``clk`` rows equal those of R11. Setting the drive of both clock
pins to zero left every figure as it was, so the figures run from the pin.

Bend filter bench
-----------------

The bench's ``+test=bend`` run was built in Verilator on the RTL of commit
a9337ac, and on the same RTL with the bend filter patch, and ran with seeds
1, 2 and 3 in each. All six runs passed. In the final revision the windows
changed the candidates of 4 of 4 events in every seed::

  bench: the bend windows change the candidates of 4 of 4 events
  bench: 4 events sent, 4 ended, 0 lost to reset, 241 candidates expected, 241 seen, 66 APB accesses, 8403 clk cycles
  BENCH PASS

Not run
-------

The sign-off command's rebuilt check on the committed views was not run,
because no view is committed yet. No GDS was written or compared, and the
pin table, the frozen comparison and the clock figures were not taken from
the rebuilt layouts.
