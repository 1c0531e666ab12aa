R21: CI on both revisions
=========================

CI placed both revisions but ran early sign-off only on the base revision's
configurations and placed DEFs, and it ran the final revision's sign-off
configurations without coverage. An unconstrained endpoint or a constraint
that matched nothing in the final revision's placed netlist, or a coverage
hole in the bend filter, would have shown only in ``make signoff``.

``ci.early`` now runs ``signoff run --early`` on ``signoff/LEVEL-final.toml``
with ``build/final/LEVEL/3_place.def`` beside each base run, and
``ci.function.final`` adds the coverage check. The Makefile of commit
53620a4 was run as CI runs it (``make -j2 ci``) from an empty build folder
on a new machine, with the design files of commit 5227050. It passed in
17 min 49 s, with a peak of 2.6 GB in any one process.

New steps
---------

=====================  =======================================  ==================================
configuration          early sign-off on the placed DEF         coverage (lines, branches)
=====================  =======================================  ==================================
``kf_accum-final``     PASS: lock, placement, constrained 19,   100% of 298, 97.98% (97 of 99)
                       exceptions 3, sdc 20
``kf_pairing-final``   PASS: the same items                     100% of 138, 100% of 48
``ankaa_kf-final``     PASS: lock, placement, constrained 19,   100% of 754, 98.92% (275 of 278)
                       exceptions 3, sdc 21
=====================  =======================================  ==================================

The early run of the final top reads::

  PASS  constrained  19 of 19 items passed, 64 s
          note: timed by set_max_delay alone, with no port budget: presetn, rst_n
  PASS  sdc          21 of 21 items passed, 65 s
  figures: timed_endpoints=51180 exceptions=22 excepted_endpoints=720 max_delays_ns=0.693

The base revision's runs passed as before, with the same item counts. The
branches left uncovered in the final revision are those of the base
revision, which tb/README.rst explains: the saturation of the peak store's
dropped count, and the implicit else of the write in the accumulator's
configuration and, at the top, in the register file. Coverage took
up to 110 s a configuration, and bench and coverage of the final revision
run beside the flow under ``-j2``, so the target's time hardly moved.

The layouts of this run equal those of R20 in the flow's reports (base top
49,142 cells, 7,666.2 um2, +14.0 ps setup at SS), as expected for a
comment-only change to the package. Mutants still run on the base
revision's top alone, and the final revision's mutants run only with its
sign-off.
