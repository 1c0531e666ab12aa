B04: window write order and values in the bend run
===================================================

The sign-off mutant check of the final accumulator (``kf_accum-final``) on
the bench of B03 caught the window survivors 23 and 96 and left one new
survivor in the window registers::

    survivor 105 (control): kf_accum_config.sv:131: 'int'(window_column) == k' stuck at 1 in 'window_write && int'(window_column) == k', in the logic of u_config.window_high

The top's check of the final revision (``ankaa_kf-final``), last run on the
bench of commit 73ab46b, had left three survivors in the windows::

    survivor 7 (all): kf_vote_front.sv:73: u_accum2.u_config.window_low[162] stuck at 0 in '{4{field[j]}} & window_low[k][FIRST_WINDOW + j]', in the logic of u_accum2.u_outer_front.pass (Yosys's $and, pin B, bit 2 of 4)
    survivor 30 (all): kf_accum_config.sv:154: u_accum0.u_config.hit_window stuck at 1 in 'hit_window && int'(window_column) == k', in the logic of u_accum0.u_config.read_word
    survivor 95 (control): kf_accum_config.sv:131: 'window_write && int'(window_column) == k && int'(window_layer) == j' stuck at 0, in the logic of u_accum2.u_config.window_high

Where each one acts
-------------------

The flattened netlists of both checks show which window each mutant
reaches. In both, one enable drives the low and the high bound of a window.

======  =============================================================  ================
mutant  effect                                                         partitions
======  =============================================================  ================
105     window of local column 7, layer 4, also written by every       all four
        layer 4 write of its partition
7       bit 2 of the lower bound of local column 6, layer 5, reads 0   ``u_accum2``
        in the outer front's pass logic
30      read data of ``u_accum0`` for any read at the offset of local  ``u_accum0``
        column 2, layer 5, including the windows of other partitions
95      window of local column 4, layer 3, never written               ``u_accum2``
======  =============================================================  ================

Cause and fix
-------------

The bend run of B03 wrote the 192 windows in address order and read them
all back after the last write. For 105 the stray writes into local column 7
of layer 4 all come before that window's own write, because column 7 is the
last column of its partition, so the read-back finds the right value. The
same holds for any mutant that copies a write into the last column or the
last layer of a partition.

The run now draws each window so that it differs from every other window
of its partition in the same layer or local column. After the first
read-back it writes new values into layer 1 of local columns 1 to 7, then
into local column 0 from layer 6 down, and reads back those windows and
every window of local column 7 and of layer 6, 24 a partition. Every
window then has a write to another column of its layer and one to another
layer of its column between one of its own writes and a read-back.

Mutant 7 passes the B03 run because the lower bound drawn for global
column 22, layer 5 (from 1 to 7) had bit 2 clear, so the mutant changed
nothing. Lower bounds are now drawn from 4 to 7 and upper bounds from 9 to
14, so bit 2 of every lower bound is set and the stub one step below the
bound passes with the mutant. Mutants 30 and 95 already failed the B03
run on the window read-back.

Hand mutants
------------

Each mutant was written into a copy of ``build/final/src/rtl`` under
``build/b04``, limited to its partition by ``part_id`` where the mutant
acts in one, and run as
``make probes BUILD=build/b04/NAME/TAG PROBES_RTL=build/b04/NAME/rtl``,
which runs the twelve runs with the assertions in the simulator. We ran
each on the B03 bench and on the new one. ``105, every column`` is the
mutant as the RTL line reads before flattening, where every column's upper
bound of the layer is written.

================================  ===================  ===================  ==========================
hand mutant                       B03 bench            B04 bench            caught by
================================  ===================  ===================  ==========================
105, column 7 layer 4             0 of 12 fail         bend fails, 1 of 12  read-back, candidates
105, every column                 bend fails, 1 of 12  bend fails, 1 of 12  read-back
7, ``u_accum2`` outer front       0 of 12 fail         bend fails, 1 of 12  candidates
30, ``u_accum0`` read data        bend fails, 1 of 12  bend fails, 1 of 12  read-back
95, ``u_accum2`` never written    bend fails, 1 of 12  bend fails, 1 of 12  read-back, candidates
unchanged RTL                     not rerun            12 of 12 pass        --
================================  ===================  ===================  ==========================

The first lines of the failing bend runs on the B04 bench::

    105  BENCH FAIL cycle 49702: register 0x4ec reads 00000906, expected 00000e04
    105  BENCH FAIL cycle 57439: event 6: unexpected candidate tag 6 inner c4 b41 outer c11 b30 radius 3 residual 0 mask 111011 ids 0320c080003804
    7    BENCH FAIL cycle 57487: event 6: unexpected candidate tag 6 inner c28 b3 outer c22 b6 radius 1 residual 0 mask 110011 ids 02c0200000381b
    30   BENCH FAIL cycle 29399: register 0x650 reads 00000e07, expected 00000c05
    95   BENCH FAIL cycle 35257: register 0x888 reads 00000f00, expected 00000e05

Mutant 105 fails on 0x4EC, 0x6EC, 0x8EC and 0xAEC, the window of local
column 7, layer 4 in each partition, at the second read-back. The read-back
of rewritten windows was thereby seen to fail. The draw of distinct windows
was seen to fail on a copy of the bench that draws every lower bound as 4
and every upper bound as 9::

    BENCH FAIL cycle 2429: bench: no distinct window for column 0 layer 2

Unchanged RTL
-------------

``make probes final.probes`` passed all twelve runs of each revision with
the assertions. ``signoff run signoff/ankaa_kf-final.toml --only
design,bench,coverage -j 3 --out build/signoff/bench_final`` passed all
three checks, and so did the same for ``signoff/ankaa_kf.toml``:

=========================  ==================  ==================
figure                     ``ankaa_kf``        ``ankaa_kf-final``
=========================  ==================  ==================
``bench_event_cycles``     648                 648
``bench_latency_cycles``   158                 158
lines                      729 of 729          754 of 754
branches                   270 of 273          275 of 278
``rtl_simulation_s``       5.6                 9.9
=========================  ==================  ==================

The final revision's bend run on the unchanged RTL with seed 1, the same
in both simulators:

===================================  ==========  ==========
figure                               B03 bench   B04 bench
===================================  ==========  ==========
window writes                        192         244
window read-backs                    194         290
events                               24          26
bounds that decide a candidate       384 of 384  384 of 384
APB accesses                         422         570
``clk`` cycles                       48,071      63,670
``TRUNCATED`` at the end             209         671
===================================  ==========  ==========

Seeds 2 to 4 of the bend run passed on the final revision in the
simulator, with every bound deciding a candidate within 28, 27 and 28
events. The base revision's bend run is unchanged.

The narrower windows leave more chance peaks, so more are dropped at the
peak caps, and the model follows them. The run stays under its watchdog of
80,000 cycles.

Not run: the mutant check itself, which is left to the next sign-off run,
the gate-level check, and the hand mutants in Verilator without the
assertions. The design, bench and coverage checks of ``kf_accum-final``,
``kf_accum`` and the pairing levels were not run on this bench, although
``kf_accum-final`` runs the same top bench.
