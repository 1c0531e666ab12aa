B01: bench figures on the RTL
=============================

The sign-off command's bench check ran the twelve runs in the simulator on
the RTL of commit 1973ea7 and passed (16 of 16 items), with these figures::

    bench_event_cycles=648 bench_latency_cycles=85

The top's later changes each added a register stage on the way to the first
candidate: a second slice on every peak port (commit d0ecfc9) and a second
broadcast stage (commit b2c3a98). Over twelve seeds of the latency run
(``+test=latency +seed=N``, seeds 1 to 12) the latency is now 87 to 89
cycles against the limit of 90, so one cycle of margin is left. The plan's
table counted 83; the difference is these two stages, a cycle in the
accumulator from ``bc_last`` to its done beat (72 against 71) and a cycle in
the pairing for the ready of the held inner ports. The sustained workload
keeps one event every 648 cycles.

The mutant check passed its bars on commit cd2a893's bench (30 of 30 caught
overall, 15 of 20 in control logic against 14 needed). The five survivors and
why no test sees them are in tb/README.rst.
