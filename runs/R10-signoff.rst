R10: the first full sign-off of every level
===========================================

The sign-off command ran in full on each level of the base revision, one
level at a time and the partitions first (``signoff run signoff/LEVEL.toml
--record``): the partitions on the layout built by commit 1802b15, the top on
that of commit 071b71f, which changed only the top's grid and configuration. Its check lines are
in ``runs/signoff/LEVEL.txt`` and its figures in ``runs/signoff.csv``.

Verdicts
--------

==========  ==========================================================
level       verdict
==========  ==========================================================
kf_accum    SIGNOFF PASS (27 checks passed, the rest not applicable)
kf_pairing  SIGNOFF PASS (26 checks passed, the rest not applicable)
ankaa_kf    not finished at landing: 25 checks passed, slack failed (listed), drc still running
==========  ==========================================================

Figures
-------

==============================  ===========  ===========  ===========
figure                          kf_accum     kf_pairing   ankaa_kf
==============================  ===========  ===========  ===========
setup slack (ps)                +35.5        +46.9        -4.0
hold slack (ps)                 +11.6        +8.1         +12.2
clock skew (ps)                 16.4         20.8         --
port registers from mean (ps)   8.6          11.6         --
clock slew at registers (ps)    25.0         27.9         --
IR drop (share)                 0.48% (1.0)  0.24% (1.0)  1.39% (2.0)
power (mW)                      163.4        4.8          --
placed cells                    27,604       49,453       --
utilization                     76.3%        66.0%        --
DRC, router markers             0, 0         0, 0         --
lines, branches covered         100, 97.8%   100, 100%    --
mutants caught                  93.3%        90.0%        --
==============================  ===========  ===========  ===========

Setup is the worst of every mode and corner, hold the worst at FF. Port
skew is the farthest port register from the mean clock arrival, and
utilization counts cells, taps and macros over the core after routing. Power is
that of the sustained workload at TT; an accumulator's includes 150.5 mW for
its 16 SRAMs, which is the SRAM model's own power plus the 1.5 mW a macro
that the limits add.

What the runs before it found
-----------------------------

Three earlier runs of this pass failed and led to the fixes now in the flow:

* The pairing's first run (R07) and a later one found twelve ``SE`` pins of
  the radius registers at up to 0.385 ns of slew against 0.32 ns at SS.
  ``scan_en`` is held by case analysis in both modes, and a BUFx3 drove
  49 fF over 120 um. The scan paths are now repaired under the shift
  constraints with ``scan_en`` free (``repair_scan_paths`` in
  ``flow/common.tcl``); the worst of those pins reads 96 ps.
* The accumulator's first run found the SRAMs' supply pins 15.3 mV under
  the supply (2.2%, against this level's 1.0% share), where the cells lost
  at most 6.2 mV. The core's M5 straps crossed each SRAM once or twice.
  With M5 straps every 1.08 um over each SRAM the VDD drop passed and VSS
  read 1.09% at a clock buffer between two SRAM columns; with the core's M5
  and M6 straps doubled in the accumulator it reads 0.48%.
* The accumulator's structure check listed 48 inputs that the base revision
  does not read (the stubs' z and bend fields and the upper configuration
  bits), now listed under ``[[allow]]`` with their reason.

::

  before   ir  drop/VDD: 2.1884 % (at most 1), 15.3 mV at g_column[7].u_outer_bank.u_ram.u_sram
  before   ir  drop/VSS: 1.0911 % (at most 1), 7.64 mV at clkbuf_leaf_29_clk (20.358, 146.88)
  after    ir  PASS, 0.48% (3.3 mV)

The routed partitions, drawn by ``flow/picture.tcl`` from this run's DEFs
(``make routed_pictures``):

.. image:: images/R10-kf_accum-routed.png
   :width: 150
   :alt: routed kf_accum

.. image:: images/R10-kf_pairing-routed.png
   :width: 180
   :alt: routed kf_pairing

The top
-------

The top's run passed every check but one: setup in function at SS misses by
4.0 ps on a single endpoint, the read data of the register file from the
westmost accumulator::

  FAIL  slack  35 of 36 items passed
    fail setup/func/SS: -0.00399 ns (at least 0), u_accum0/cfg_rdata[5] to
    u_regfile.response_data[5]$_DFFE_PP_/D; 1 of 25138 endpoints miss

The flow's own extraction read +0.8 ps on this layout, and its repair on
extracted parasitics stopped there (a third round was undone for too little
gain), so the margin was too small for the sign-off command's extraction.
The miss stands in signoff/pending; the next step is a scripted ECO on the
routed top (``flow/ankaa_kf/eco.tcl``) that shortens the ``cfg_rdata`` wires
from ``u_accum0`` to the register file, followed by a new run. Run R11 made
an ECO of that kind (useful skew and setup repair, since the path's cells
were already sized), and the top passed.

Two earlier runs of the top on the layout of commit 1802b15 had found, besides
this path's family, 4.4% of IR drop in the middle of the accumulators (31
mV, against the top's 2.0% share), the first partition's scan input that
the stitch rewires (equivalence), 1,915 unlisted crossings between clk and
pclk, and the two scan lockup latches (structure). The top's grid over the
partitions is now four times as dense on M7 and twice on M8, which took the
drop to 1.39%, and the top's configuration lists the crossings, the latches
and the scan input.

.. image:: ../doc/images/ankaa_kf_routed.png
   :width: 600
   :alt: routed ankaa_kf

The picture is now that of run R11's layout, which differs from this run's
only by the ECO's few cells and wires.

Final revision
--------------

The final revision (``make final.layout``, flow of commit 1802b15, before
the top's grid change) routed at every level with no
router markers and no wiring faults; its routed netlists are proved equal to
their RTL, and its 16 chains shift (43,731 flops). Its final reports read
+12.1 ps (``kf_accum``), +41.5 ps (``kf_pairing``) and +1.1 ps
(``ankaa_kf``) of setup at SS. Its flat timing misses by -17.7 ps inside
``u_accum2`` (R09), and it has no sign-off run yet.
