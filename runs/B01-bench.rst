B01: bench figures on the RTL
=============================

The sign-off command's bench check ran the twelve runs in the simulator on
the RTL of commit 1973ea7 and passed (16 of 16 items), with these figures::

    bench_event_cycles=648 bench_latency_cycles=85

After the top's changes of commits d0ecfc9 and 08487a3, which add one
register slice on every peak port, the latency run gives 86 cycles, and over
twelve seeds of the latency run (``+test=latency +seed=N``, seeds 2 to 12)
86 to 88 cycles against the limit of 90. The sustained workload keeps one
event every 648 cycles.

The mutant check passed its bars on commit cd2a893's bench (30 of 30 caught
overall, 15 of 20 in control logic against 14 needed). The five survivors and
why no test sees them are in tb/README.rst.
