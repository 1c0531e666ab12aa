R15: the partitions' reset register clocked earlier, and the release runs
=========================================================================

The base revision's top missed setup by -2.3 ps in R12, on the partitions'
reset register into ``u_accum0/rst``::

  fail setup/func/SS: -0.002293 ns (at least 0), partition_reset$_DFF_P_/QN to u_accum0/rst; 1 of 25138 endpoints miss, by 0.002293 ns in all

The flow read the same path at +7.1 ps. Of the 9.4 ps between them, 7.7 ps
is the launch clock, whose trunk runs on M6 and M7, where sign-off's
extraction gives 4 to 6% more capacitance than the flow's (R13). The data
path is an inverter and three buffers from the register's QN to the five
partitions' ``rst`` pins and the register file, already sized by the
repair. What is left to move is the clock.

Fix
---

The register's own input, from the core reset synchronizer, had 308.8 ps of
setup slack, and every path that it launches had at least 23.9 ps of hold at
FF. So the top's ECO (flow/ankaa_kf/eco.tcl, step 2) now takes the
register's clock pin off its leaf net and puts it on the input net of the
same leaf buffer, then routes both nets again with the other edits of the
step. A trial on the routed database, before routing, read the path at
+48.3 ps in place of +7.1 ps. The hold that the earlier launch costs on the
register's scan output (``u_regfile.events[6]`` SI, +3.8 ps in the flow) is
mended by the step's hold repair, which follows as before.

The step runs on both revisions, since they share the top's ECO. Only the
two tops were built again; the partitions' stamps did not change.

=====================================  ==============  ==============
flow, routed top after the ECO         base            final
=====================================  ==============  ==============
setup before the repair of step 3      +8.4 ps         +1.6 ps
hold before the repair of step 3       +3.8 ps         -2.9 ps
setup, final report                    +10.0 ps        +10.6 ps
hold buffers added by step 3           90              296
top's own cell area                    7,811.0 um2     7,678.0 um2
=====================================  ==============  ==============

The final top's hold miss before the repair is at
``gen_slice[0].u_inner.skid_done`` SI and is not on the moved register.

Sign-off
--------

A run of the slack and electrical checks alone on each top came first
(``--only slack,electrical``, about 5 minutes each, own output folders):

==============================  =================  =================
sign-off, func SS               base               final
==============================  =================  =================
setup slack, worst              +11.2 ps           +3.4 ps
``partition_reset`` to
``u_accum0/rst``                +37.8 ps (-2.3)    --
hold slack, worst (FF)          +11.3 ps           +11.2 ps
==============================  =================  =================

The base top's worst setup path is now ``u_accum0/cfg_rdata[9]`` into
``u_regfile.response_data[9]``, the long partition-output wire of R13. The
final top's worst path is the readout bus's east stage as in R12, which the
change did not touch. The slack check then failed only on the pending row,
with ``nothing fails under the pending row ankaa_kf:slack:setup/func/SS:
remove the row``, and the row was removed.

Full sign-off run of the base top
---------------------------------

``signoff run signoff/ankaa_kf.toml --record`` on the rebuilt base top took
91 minutes and ended SIGNOFF OPEN with 29 checks passed. The one failing
item is the listed latency goal (158 cycles). Its figures, now in
runs/signoff.csv:

================================  ==============================
figure                            base top, R15
================================  ==============================
setup slack, SS                   +11.2 ps
hold slack, FF                    +11.3 ps
power at the workload, TT         689.6 mW
static IR drop, VDD / VSS         1.391% / 1.960% (``u_accum3``)
DRC, LVS                          pass
mutants caught                    29 of 30 (control 15 of 20)
cell area, wire length            7,811 um2, 549,640 um
================================  ==============================

The final top's full run of this layout was started at the end of the
pass and stopped before it ended, so its figures are those of R12
(+3.4 ps setup, +11.2 ps hold, 1.97% VSS) and its slack-only run above.

The project's scripts
---------------------

On the rebuilt tops of both revisions: flat timing (base func SS +1.8 ps,
FF hold +8.1 ps; final +11.3 and +8.1 ps, the worst paths inside the
accumulators as in R12), scan shift (16 chains, 42,415 flops base and 44,111
final), equivalence of every level, the routed floorplan check of both tops,
the clock report and the frozen floorplan (5 partitions and 88,972 grid
shapes equal at the top) all pass. The hand-off views of both tops were
written again (``make handoff final.handoff``, then the two publish
targets), since the top's Liberty changed, and the sign-off command's
rebuilt check passes on them.

Release runs
------------

``signoff run --release`` on the partitions, each with its own folder:

====================  ================  ============================
level                 result            time
====================  ================  ============================
``kf_accum``          SIGNOFF PASS, 28  12 min 47 s
``kf_accum-final``    SIGNOFF PASS, 29  25 min
``kf_pairing-final``  SIGNOFF PASS, 27  23 min 16 s
``kf_pairing``        not ended         machine replaced mid-run
====================  ================  ============================

The base pairing's release passed in R12 on the same GDS (equal SHA-256).
The tops were not run with ``--release``: the latency row of
signoff/pending names ``ankaa_kf``, and at a release every such row fails
its level, so both tops would fail on it alone.

Rebuild on a new machine
------------------------

The machine was replaced during this pass, so every level of both
revisions was built again from commit 1c453ba into an empty build folder
(``make -j2 layout final.layout``, 12 min 32 s, then ``make handoff
final.handoff``). Every large view (GDS, DEF, netlists, SPEF and the
partitions' Liberty) has the SHA-256 recorded in handoff/base/checksums.rst
and handoff/final/checksums.rst, and every committed text view in handoff/
is equal to the rebuilt one byte for byte. The runs of this record
therefore stand for the rebuilt layouts.

What was not done
-----------------

* The flow's extraction is still the platform's; the gap on the top's
  clock trunk that caused the miss is moved round, not removed (R13 gives
  the scale that would narrow it).
* The final top's full run and release run, and the base top's release
  run, were not made in this pass.
