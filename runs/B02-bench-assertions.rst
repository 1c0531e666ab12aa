B02: internal assertions and the latency bound
==============================================

The bench gained assertions on internal signals (``tb/ankaa_kf_probes.sv``)
for the survivors of the mutant check, one for the base step that
``kf_accum_config`` now holds, and four directed latency events in
``+test=latency``. All runs are on the base revision's RTL of this branch.

Internal assertions
-------------------

The probes are bound into ``kf_vote_bank``, ``kf_accum``, ``kf_pairing``
and the top by module name. We first ran them as an extra bench in the top's
sign-off configuration. The coverage check ran it and passed, and failed as
it should when the outer skid assertion was inverted in a copy of the file::

    ERROR coverage     1 of 2 items passed, 197 s
            error run: run test=workload of ankaa_kf_tb does not pass: %Error: broken_probes.sv:123:
            Assertion failed in ankaa_kf_tb.dut.u_probe.g_outer[0]: PROBE FAIL ... skid register of
            the outer slice beside partition 0 holds a beat

The mutant check, however, simulates a flattened copy of the RTL written by
Yosys, in which none of the bound names exist, and it failed at the build::

    ERROR mutants      0 of 1 items passed, 165 s
            error run: the bench does not build: %Error: tb/ankaa_kf_probes.sv:117:26: Can't find
            definition of scope/variable: 'gen_slice'

So the extra bench was taken out again, and ``make probes`` runs the twelve
runs with the probes in the simulator on the RTL instead (``make
final.probes`` on the final revision). The sign-off mutant check therefore
cannot count what the probes catch.

Each survivor was made by hand in a copy of the RTL in the build folder,
selected by a plusarg, and the twelve runs with the probes ran on it, in
Verilator and in the simulator. The results agreed:

=========================================================  ============  ============
hand mutant                                                caught by     failing runs
=========================================================  ============  ============
bank gate of ``u_accum2`` column 2 inner held open         bank gate     12 of 12
``inner_valid`` dropped from the inner enable, u_accum3    bank clock    12 of 12
``skid_valid`` reset to 1, outer slice of partition 0      outer skid    12 of 12
skid data loaded when main is free, outer slice, port 3    outer skid    12 of 12
``clear_tail`` reset condition inverted in ``u_accum2``    empty flag    12 of 12
``event_end`` taken from ``others_ended`` alone            none          0 of 12
``id1`` written as if the count were 1                     none          0 of 12
hold of ``skid_valid`` inverted, outer slice, partition 0  none          0 of 12
``base_step`` loaded on any forwarded access               base step     4 of 12
``base_step`` loaded on any access to Q_STEP               none          4 of 12
=========================================================  ============  ============

The base step mutant that loads on any forwarded access fails the base step
assertion in the ``enable`` run, where the bench reads THRESH back after a
refused write while the block is busy, and the candidate checks in three
more::

    PROBE FAIL ankaa_kf_tb.dut.u_probe: base step of partition 0 changed from -372 to -2759
    while the block was busy

The one that loads on Q_STEP accesses changes the base step only while the
block is idle, which the assertion allows, and the candidate checks catch it
in 4 runs instead. The unchanged RTL passed all twelve runs with the probes.

``make probes`` itself failed as it should in two cases: on a copy of the RTL
with the ``clear_tail`` mutant (``PROBES_RTL=build/mutants/rtl_clear_tail``),
where all twelve runs failed on the empty flag assertion, and with the
simulator command replaced by a missing program, where every run failed.

Mutant check
------------

The sign-off mutant check on the top (``--only mutants``, 794 s) passed its
bars: 29 of 30 caught overall, with one mutant replaced as proved
equivalent, and 15 of 20 in control logic, with one set aside by rule. It
drew six survivors::

    survivor 30 (all): rtl/kf_vote_bank.sv:187: 'count == 2'd1' stuck at 1 in 'add && count == 2'd1'
    survivor 94 (control): rtl/kf_clock_gate.sv:13: u_accum2.g_column[2].u_inner_bank.u_gate.open stuck at 1
    survivor 99 (control): rtl/kf_pairing.sv:200: 'pick_valid & pick_done' stuck at 1
    survivor 101 (control): rtl/kf_peak_slice.sv:67: '~main_free' inverted in 'take & ~main_free'
    survivor 102 (control): rtl/kf_peak_slice.sv:45: the value after 'skid_valid <= 1'b1;' inverted
    survivor 104 (control): rtl/kf_accum.sv:344: partition_reset inverted as the condition of 'clear_tail <= 4'b1111;'

Survivors 94, 101 and 104 are the hand mutants that the probes catch. 30, 99
and 102 change nothing that legal traffic reaches: the second stub ID is
never read, no port ends an event ahead of the picked one, and the main
register of an outer slice is never held. The probes check the last two
conditions on every run.

Bench and coverage
------------------

``signoff run signoff/ankaa_kf.toml --only design,bench,coverage -j 3``
ran once on the unchanged bench and once at the end, and both passed
design (14 of 14), bench (16 of 16) and coverage (3 of 3).

=========================  =================  =================
figure                     unchanged bench    B02 bench
=========================  =================  =================
``bench_event_cycles``     648                648
``bench_latency_cycles``   87                 158
top lines                  728 of 728         728 of 728
top branches               270 of 273         270 of 273
=========================  =================  =================

The latency figure is now the worst directed event, and the isolated events
still take 87 cycles. The directed events measured 87, 88, 103 and 158
cycles for 0, 1, 16 and 63 inner peaks without a match ahead of the first
matched one, the last with 8 outer peaks of partition 3 in bin 63. Each
unmatched inner peak adds one cycle, and each outer peak that one partition
keeps in bin 63 one more, so the worst legal event is 68 cycles over the
specification's 90, and the top's latency goal will fail at sign-off. The
final revision's RTL gave the same four figures in ``make final.probes``.
In a scratch copy of the run, 1, 4 and 8 outer peaks of partition 3 in bin
63 added 1, 4 and 8 cycles, and 0 to 63 unmatched inner peaks added one
cycle each for the kink in bins 56 to 62.

The same check on ``kf_accum`` and ``kf_pairing`` passed as well, with
every line covered: 272 of 272 and 92 of 94 branches (97.9%) in
``kf_accum`` (two lines and one branch more than the count in the bench
notes before), and 138 of 138 and 48 of 48 in ``kf_pairing``.

``make xcheck`` passed. Not run: the gate-level check, the final revision's
sign-off bench and coverage, and the mutant check of the two partitions.
