R14: where the top's static IR drop builds up
=============================================

The sign-off command's IR check of the top in run R11 (base revision, layout
of commit c6a1ea0) passed with 1.39% on VDD and 1.96% on VSS, against the
top's 2.0% share of the 3% per rail. This run finds where that drop comes
from. It reads the check's voltage and current files of R11 and the top's
DEF, and splits the figure with OpenROAD's own IR solver in scratch sessions
on the same layout, loads and layer resistances. Nothing in the flow or the
design changed. ::

  drop/VDD  pass  1.3901 % (at most 2), 9.73 mV at u_accum3 (273.996, 107.007)
  drop/VSS  pass  1.9589 % (at most 2), 13.7 mV at u_accum3 (273.996, 106.623)
    note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
    note: each kf_accum counts with the 163.4 mW of its own run

.. image:: images/R14-ankaa_kf-ir-VSS.png
   :width: 600
   :alt: VSS drop of the top

*VSS drop of* ``ankaa_kf`` *in run R11 (layout of commit c6a1ea0), drawn by
flow/ir_map.py. Blue is no drop and red is the 14.0 mV limit (2.0% of
0.70 V), as in the bar below the map. White columns are the M9 feed
columns, and the cross is the worst pin. West to east: u_accum0 to u_accum3,
then u_pairing.*

.. image:: images/R14-ankaa_kf-ir-VDD.png
   :width: 600
   :alt: VDD drop of the top

*VDD drop of* ``ankaa_kf`` *in run R11 (layout of commit c6a1ea0), drawn by
flow/ir_map.py on the same scale.*

Loads
-----

The check takes each partition at the power of its own sign-off run. An
accumulator's 163.4 mW is 150.5 mW for its 16 SRAMs (9.4 mW each) and
12.9 mW for its standard cells. The solver gives a hardened partition one
voltage per rail, so the maps draw each one as a single block.

=================  ===========  ============  ============  ============
instance           power (mW)   current (mA)  VDD (mV)      VSS (mV)
=================  ===========  ============  ============  ============
u_accum0           163.4        233.4         3.49          9.32
u_accum1           163.4        233.4         5.66          11.01
u_accum2           163.4        233.4         7.43          12.76
u_accum3           163.4        233.4         9.73          13.71
u_pairing          4.8          6.9           0.49          0.36
top's own cells    30.5         43.6          9.06 (worst)  9.38 (worst)
=================  ===========  ============  ============  ============

The top's own worst pins are the readout bus's output buffers in the
north-east corner, about 20 um east of the last feed column. About 6 mV of
their 9.4 mV is in M1 to M5 and their vias in the east strip, and they do
not set the figure.

How the check joins a partition
-------------------------------

Each ``kf_accum`` has 66 VDD and 66 VSS pin shapes on M6, 58.5 by 0.288 um,
with the shapes of each rail 2.7 um apart. ``kf_pairing`` has 33 of each.
The solver ties the instance to the midpoint of each shape, so the whole
233.4 mA of an accumulator enters the top's grid on the partition's
north-south centre line (x = 273.996 um in ``u_accum3``), 2.1 to 4.7 mA a
shape. The current file of R11 shows this. On VSS, 132 M6 pieces leave that line in
``u_accum3`` and carry 233.4 mA between them. Inside the partition the
current enters the pins along their whole length through the partition's
own grid, and the partition's own check (0.48% in R10) judges that part.

A trial with only ``u_accum3`` powered gives the same 13.712 mV and
9.731 mV. The other partitions and the top's own cells add nothing there,
because each M9 column is an ideal feed and holds the grid between
partitions at the supply. The figure is therefore linear in the
accumulator's own power, 0.084 mV per mW.

Where the drop builds up
------------------------

We split the drop at ``u_accum3`` by layer. Each layer's share is its
resistance times the derivative of the drop with respect to it, taken from a
run with that layer's resistance 5% higher. The shares add up to the
figure to within 0.25 mV.

=====================================  ==========  ==========
path from the centre line to M9        VSS (mV)    VDD (mV)
=====================================  ==========  ==========
M6 pins, to the M7 straps              7.38        3.66
M6 to M7 vias                          0.18        0.52
M7 straps                              0.68        0.50
M7 to M8 vias                          0.24        0.32
M8 straps, to the feed columns         4.72        4.14
M8 to M9 vias                          0.26        0.36
M9 and everything below M6             0.00        0.00
not split (second order)               0.25        0.23
sign-off figure (R11)                  13.71       9.73
=====================================  ==========  ==========

On VSS, 110 mA (47%) climbs the two M7 straps beside the centre line, and
57 mA the two under the feed columns. The west column (263.48 to 265.08 um)
takes 127 mA and the east one (285.08 to 286.68 um) 104 mA. The columns
beyond the partition take under 6 mA.

Why VSS is worse
----------------

Two frozen offsets meet at the centre line.

Over the partitions the M7 straps come in VDD and VSS pairs every 2.7 um. In
every accumulator a VDD strap covers the centre line (273.464 to 274.008 um
in ``u_accum3``), so VDD current climbs at once. The nearest VSS straps
stand 1.35 um to each side, so each VSS pin first carries its current along
1.35 um of 0.288 um M6 (4.7 squares, 1.8 ohm). This is the larger M6 share
on VSS. It exceeds the VDD share by 4.5 mV in ``u_accum0`` and by 3.7 mV in
``u_accum3``.

The partitions stand 66.96 um apart, which is 3.1 M9 pitches, so each
partition further east sees the feed columns 2.16 um further from its centre
line. The current then runs further along the M8 straps, and in parallel
along the M6 pins themselves. Together the 66 pins conduct about four fifths
as well as the 16 M8 straps over a partition, so both shares grow from west
to east.

==========  ==========  =========================  ==========  =========================  ==========
partition   centre (x)  nearest VSS column (gap)   VSS (mV)    nearest VDD column (gap)   VDD (mV)
==========  ==========  =========================  ==========  =========================  ==========
u_accum0    73.116      69.08 to 70.68 (2.44)      9.32        72.28 to 73.88 (over it)   3.49
u_accum1    140.076     133.88 to 135.48 (4.60)    11.01       137.08 to 138.68 (1.40)    5.66
u_accum2    207.036     198.68 to 200.28 (6.76)    12.76       201.88 to 203.48 (3.56)    7.43
u_accum3    273.996     263.48 to 265.08 (8.92)    13.71       266.68 to 268.28 (5.72)    9.73
==========  ==========  =========================  ==========  =========================  ==========

``u_accum3`` is the only accumulator with two VSS columns over it instead of
three, 8.9 um west and 11.1 um east of its centre line. It has 32 M8 to M9
via arrays on VSS where the others have 48 (VDD has 51 in each). Every
crossing of the grid already has its via array. Each accumulator has 1,452
arrays of 4 x 7 cuts between VSS straps and VSS pins, and 352 of 21 x 7
between M7 and M8, so there is no unconnected crossing left.

How pessimistic the tie is
--------------------------

In a trial the supply shapes of ``kf_accum``'s LEF were split into 22 pieces
of equal length, with the same metal, so that the solver ties each pin at 22
points. ``u_accum3`` then read 1.21 mV on VSS and 1.46 mV on VDD, and the
top's worst pin became the north-east output buffers (1.34% VSS, 1.29%
VDD). This bound is optimistic, because it takes the partition's grid as
ideal. The SRAMs draw 92% of an accumulator's load, and the middle two of
its four SRAM columns stand against the centre line (22.0 to 38.7 um of the
partition's 60.7 um), so the real current does crowd toward the line. The
real drop lies between the two results. A flat analysis of both levels would
give it, and it was not run.

Possible fixes
--------------

The outline, the partition shapes and positions, the pins, the SRAM
placement and the grid's stripes (positions, widths and pitches) are frozen.
The estimates below come from the shares and from the west-to-east trend
above, and none of them was tried on a layout.

===========================================  =============  ==========================  ===================================================
change                                       allowed        VSS at u_accum3             reason
===========================================  =============  ==========================  ===================================================
larger via arrays (M6-M7, M7-M8, M8-M9)      yes            under 0.35 mV less          every overlap already holds an array, the three via
                                                                                        layers hold 0.68 mV in all, and doubling every cut
                                                                                        count would halve that at best
more M6-M7 connections                       yes            none                        every VSS strap and pin crossing has one, and the
                                                                                        VDD strap holds the centre line
decoupling cells                             yes            none                        they only help dynamic drop
moving the top's own cells                   yes            none                        they add nothing at u_accum3
M8 straps twice as wide                      no (widths)    up to about 2.4 mV less     M8 holds 4.72 mV
M7 pairs moved 0.8 um east                   no (stripes)   about 4 mV less             the pair then straddles the centre line, and the
                                                                                        VSS M6 share exceeds VDD's by 3.7 to 4.5 mV
a VSS M9 column near the centre line         no (stripes)   about 4.4 mV less           u_accum0 reads 9.32 mV with its column 2.4 um from
                                                                                        the line
supply pins split in the partition's LEF     no (pins)      to 1.21 mV (trial)          changes only what the solver sees, not the metal
===========================================  =============  ==========================  ===================================================

No allowed change gains more than a few tenths of a millivolt, so the
figure stands at 13.71 mV with 0.29 mV to the limit. That margin is 3.4 mW
(2.1%) more power in ``u_accum3``.

Open points
-----------

* The final revision adds the bend filter to every bank's vote path. Its
  accumulator power and its top's IR figure are not measured yet. At
  0.084 mV per mW, the top's VSS figure fails if the accumulator's own
  sign-off run gives more than about 166.8 mW.
* The Ankaa-KF specification, section "Power and threshold voltage", turns
  the shares into 6.3 and 12.6 mV at 0.63 V. The sign-off check judges the
  percentage at the typical corner's 0.70 V, where the top's 2.0% is
  14.0 mV. The VSS figure of 13.71 mV is above 12.6 mV.
* The same specification's section "RTL freeze" gives M8 and M9 a 21.6 um
  pitch, but the grid has M8 straps every 10.8 um and M7 straps every 2.7 um
  over the partitions.
* Current density was not judged.

What was run
------------

The scratch sessions ran OpenROAD (26Q2) with one thread in the run's own
build folder. Each read the R11 DEF with the platform's LEFs and the R10
partition LEFs, and took the layer resistances and instance powers from the
check's IR folder. The VSS base run gave a voltage file identical to the
check's. The VDD base was taken from the check's own file. There were 16
layer runs (8 layer groups on each rail), 2 split-pin runs and 4 runs with
only some instances powered, each under 2 minutes. The maps were drawn with
``make ir_maps`` from copies of the R11 files. ``flow/ir_map.py`` exits 1
without a picture on a voltage file with a cut line, on one missing a
partition's line, on a DEF without the net's block pins and on a supply of
0, and each of these was run once.
