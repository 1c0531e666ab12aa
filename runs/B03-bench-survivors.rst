B03: bench against the final accumulator's survivors
====================================================

The sign-off mutant check of the final revision's accumulator
(``kf_accum-final``) passed its bars on the bench of B02, with 27 of 30
caught overall and 17 of 20 in control logic, and left six survivors::

    survivor 20 (all): kf_peak_store.sv:153: ... stuck at 0 as the condition of 'if (rst) begin', in the logic of u_outer_store.tag
    survivor 23 (all): kf_accum_config.sv:128: ... stuck at 1 as the condition of 'if (rst) begin', in the logic of u_config.window_low
    survivor 34 (all): kf_vote_bank.sv:187: 'count == 2'd1' stuck at 1, in the logic of g_column[6].u_inner_bank.merged
    survivor 90 (control): kf_vote_bank.sv:102: bit 0 of a constant inverted in 'if (rst) begin', in the logic of g_column[7].u_inner_bank.read_valid
    survivor 96 (control): kf_accum_config.sv:131: 'window_write && ...' stuck at 0 as the condition of ..., in the logic of u_config.window_low
    survivor 107 (control): kf_accum.sv:347: 'bc_inner_valid | bc_outer_valid' stuck at 0, in the logic of arriving

The bench was changed so that the two window mutants fail at the pins, and
two internal assertions were added for 90 and 107. 20 and 34 change nothing
that any output or assertion can see.

Where a mutant acts
-------------------

The check writes the flattened, mutated partition as a module named
``kf_accum`` and builds it with the top's own RTL, which instantiates
``kf_accum`` four times. A mutant therefore acts in all four partitions and
in all twelve runs. The instance named in ``designs/kf_accum.json`` does not
limit it. In the flattened netlist each window mutant sits on one 4-bit
register, found through its read multiplexer:

============  ========================================================  ==========================
mutant        register                                                  global columns
============  ========================================================  ==========================
23            ``window_low`` of local column 3, layer 3, reset at       3, 11, 19, 27
              every edge of the window clock
96            ``window_low`` of local column 2, layer 4, never written  2, 10, 18, 26
============  ========================================================  ==========================

Cause and fix
-------------

The bend run of B02 wrote random windows into 24 of the 192 column and
layer pairs and read back one pair in every fifth column. A replay of its
draw with seed 1 (the same in both simulators) shows that none of the 24
was one of the eight pairs above, so both mutants left every window of the
run as it should be. The run now writes both bounds of all 192 windows off
their reset values (lower bound 1 to 7, upper bound from two above it to
14), reads every one back, and then sends events of twelve
kinks each. One stub of each kink track lies one bend step outside one
bound of its column's window. After each event the bench runs the model
again with one bound opened at a time, and a bound counts once that changes
the event's candidates. A bound that has not yet counted goes into a later
event, and the run fails if any of the 384 is left after 40 events. The
run uses Q_STEP 40 instead of 12, which spreads a track's votes in other
columns and keeps chance peaks under the caps. With Q_STEP 12 it needed 40
events, with 40 it needs 24.

Mutant 90 starts a bank's ``read_valid`` at 1, so the bank reads its RAM at
a stale address in the cycle after reset and writes a word of zeros back in
the next. The clear pass after reset clears every word anyway. The new
"bank reset" assertion requires both RAM enables low in every cycle after a
reset edge.

Mutant 107 lets ``accum_empty`` stay high for one cycle when a stub reaches
an empty partition. STATUS.IDLE also waits for the broadcast, and the end
of the event holds the broadcast busy for 64 cycles behind every stub, so
IDLE never rises early. The new "empty on arrival" assertion requires
``accum_empty`` low in the cycle after any broadcast beat.

Mutant 20 lets a first scan result in a reset cycle load the outer store's
tag. The tag is read only in its slot's done beat, and the slot's taken bit,
which reset clears, is set in the same cycle as the tag is written again.
The hand mutant acts only when a reset edge meets a first scan result, and
we did not check that any run has that cycle. The variant with no reset on
the outer tags at all acts after every reset, and it passed too. 34 is the
``id1`` mutant of B02 and was not rerun.

Hand mutants
------------

Each was written into a copy of ``build/final/src/rtl`` under
``build/b03`` and run as ``make probes PROBES_RTL=build/b03/NAME/rtl``,
which runs the twelve runs with the assertions in the simulator. The two
window mutants were also built in Verilator without the assertions, as the
mutant check builds the bench, and run with each plusargs entry of
``design.json``.

=========================================  ===================  ===================  ======================
hand mutant                                with assertions      Verilator, bench     caught by
=========================================  ===================  ===================  ======================
23, lower bound of column 3 layer 3 held   bend fails, 1 of 12  bend fails, 1 of 12  read-back, candidates
96, lower bound of column 2 layer 4        bend fails, 1 of 12  bend fails, 1 of 12  read-back, candidates
90, ``read_valid`` reset to 1, column 7    12 of 12             not run              bank reset
107, ``arriving`` from ``bc_last`` alone   12 of 12             not run              empty on arrival
20, outer tag loaded in reset              0 of 12              not run              none
20, outer tags without reset               0 of 12              not run              none
=========================================  ===================  ===================  ======================

The window mutants fail on the read-back of the mutated pair in each of the
four partitions, and on candidates::

    BENCH FAIL cycle 24954: register 0x468 reads 00000b00, expected 00000b04
    BENCH FAIL cycle 42488: event 6: unexpected candidate tag 6 inner c3 b24 outer c16 b11 radius 2 residual 0 mask 111110 ids 004090e0140000

    BENCH FAIL cycle 24449: register 0x44c reads 00000500, expected 00000501
    BENCH FAIL cycle 42928: event 8: unexpected candidate tag 8 inner c10 b59 outer c2 b60 radius 0 residual 0 mask 111110 ids 030090608c2000

and the assertions fire in every run::

    PROBE FAIL ankaa_kf_tb.dut.u_accum0.g_column[7].u_inner_bank.u_probe: bank RAM read 1, write 0 in the cycle after a reset edge
    PROBE FAIL ankaa_kf_tb.dut.u_accum0.u_probe: accum_empty high in the cycle after a broadcast beat arrived

The new count of deciding bounds was seen to fail, with the same lines in
both simulators, on a copy of the bench in which the stub sits on the bound
instead of one step outside it::

    bench: 146 of 384 window bounds decide a candidate, over 40 events
    BENCH FAIL cycle 50859: bench: 238 window bounds decided no candidate

A first Verilator build counted all 384 bounds in 16 events where the
simulator needed 24, because ``!=`` between the two candidate queues did
not compare their contents there. The bench now compares them element by
element, and both give 24 events.

Unchanged RTL
-------------

``make probes final.probes`` passed all twelve runs of each revision with
the assertions. ``signoff run ... --only design,bench,coverage -j 3`` passed
design, bench and coverage for ``ankaa_kf``, ``ankaa_kf-final`` and
``kf_accum-final``, with every line covered:

=========================  ==================  ==================  ==================
figure                     ``ankaa_kf``        ``ankaa_kf-final``  ``kf_accum-final``
=========================  ==================  ==================  ==================
``bench_event_cycles``     648                 648                 648
``bench_latency_cycles``   158                 158                 158
lines                      729 of 729          754 of 754          298 of 298
branches                   270 of 273          275 of 278          97 of 99
``rtl_simulation_s``       4.3                 6.7                 8.0
=========================  ==================  ==================  ==================

The base revision's bend run is unchanged, and its top count of 729 lines
against 728 in B02 comes from the later RTL change of the base product.
The branches not taken are the ones that the bench notes list.

The final revision's bend run before and after, in Verilator on the
unchanged RTL with seed 1:

===================================  ==========  ==========
figure                               B02 bench   B03 bench
===================================  ==========  ==========
windows written                      24          192
windows read back                    9           194
events                               4           24
bounds that decide a candidate       not known   384 of 384
APB accesses                         66          422
``clk`` cycles                       8,403       48,071
simulation wall time                 0.26 s      1.84 s
===================================  ==========  ==========

Seeds 2 to 4 of the bend run passed in the simulator on both revisions, in
30, 25 and 24 events. The latency figure is unchanged, since the latency
run and its directed events are untouched.

Not run: the mutant check itself, which is left to the next sign-off run,
and the gate-level check on the netlists. The bend run now takes about six
times the cycles it took, and it is the longest of the twelve on the final
revision, so the gate-level check will take longer there. The bench and
coverage of ``kf_accum``, ``kf_pairing`` and ``kf_pairing-final`` were not
run. The base revision's runs are unchanged, and ``kf_pairing-final`` runs
the same top bench as ``ankaa_kf-final``.
