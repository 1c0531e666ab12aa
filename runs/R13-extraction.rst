R13: the accumulator in each part_id context, and the flow's extraction against sign-off's
==========================================================================================

The accumulator in each part_id context
---------------------------------------

The top ties ``part_id`` of ``u_accum0`` to ``u_accum3`` to 0, 1, 2 and 3.
R11 found that the timer's delay for inputs of one gate that switch together
depends on those tied values, so the final accumulator read -17.7 ps with
``part_id`` held at 2 and +12.1 ps with it free. ``make context_timing`` and
``make final.context_timing`` now time the routed accumulator of each
revision once in every context (``flow/context_timing.tcl``). Each session
reads the routed database and the flow's SPEF, holds ``part_id`` by case
analysis and reports setup at SS or hold at FF, so eight sessions make one
run (about 30 s). The target prints one line a context and corner and fails
on negative slack, on a missing database or SPEF, and on a report line that
it can't parse. A slack of more than five digits counts as unparsed, so a
session that finds no constrained path fails too.

The SDC is read with the parasitics already loaded, as the sign-off command
reads it, because the port budgets count from the mean clock arrival that the
SDC computes. The SPEF is read once more after the SDC for the loads that it
sets. On the accumulator this changes no figure below, since the worst paths
are internal, but at the top it matters (see the port budgets below).

We saw the target fail three ways before using it:

* On a copy of the R11 final accumulator (the layout before commit a9337ac)
  it printed ``context part_id 2 corner SS setup WNS -17.7 ps TNS -95.5 ps``,
  the flat figure of ``u_accum2``, and ``CONTEXT TIMING FAIL`` with exit
  status 2. The path is ``u_config.base_factor[1]`` to
  ``u_outer_front.vote_offset[24]``, as in R11.
* With the SPEF moved away, every session stopped with ``CONTEXT TIMING FAIL:
  missing .../6_final.spef`` and the target failed.
* With a stand-in for the timer session that wrote a slack of 1e30, and with
  one that wrote no report, each line was flagged ``unparsed line in ...`` and
  the target failed.

Setup at SS and hold at FF in each context, in ps, on the flow's own SPEF:

=====================================  =========  =========  =========  =========  =======
layout                                 part_id 0  part_id 1  part_id 2  part_id 3  hold
=====================================  =========  =========  =========  =========  =======
base, R10                              +23.5      +25.5      +9.3       +27.6      +11.3
final, R11 (before a9337ac)            +8.8       +12.1      -17.7      +12.1      +9.9
base, after a9337ac                    +1.8       +1.8       +1.8       +1.8       +8.5
final, after a9337ac                   +21.4      +21.4      +21.4      +21.4      +9.6
=====================================  =========  =========  =========  =========  =======

Hold reads the same in all four contexts of each layout. The R10 base
accumulator also depended on the context. Its +9.3 ps in context 2 is the
figure that flat timing gave for the base revision in R11, where the
partition alone with ``part_id`` free reads +30.8 ps. After commit a9337ac
no context differs from another, so the accumulator alone no longer shows
the final revision's flat miss.

The two last rows are the layouts of the rebuild after commit a9337ac,
copied at 00:19 from the databases written at 00:09 (base) and 00:08
(final). Their worst setup paths are ``g_column[0].u_inner_bank.peak`` to
``u_inner_store.dropped[0][7]`` (base, +1.8 ps) and the read-merge-write loop
of the SRAM of ``g_column[6].u_inner_bank`` (final, +21.4 ps). The base accumulator keeps only 1.8 ps, where the flow's repair
aims at 30. An earlier database of the same rebuild, written at 00:04, read
-7.9 ps in every context and was replaced five minutes later. Flat timing of
the rebuilt hierarchy was not run here.

The flow's extraction against sign-off's
----------------------------------------

We timed the same layouts on two SPEF files: the flow's (platform rules,
``flow/stages/final.tcl``) and the sign-off command's. The layouts are those
of R10 for the partitions and of R11 for the top. Both were timed in the
flow's own timer with the level's function SDC, the top with the partitions'
views as the flow times it. For each level and corner we took the 20 worst
paths on each SPEF, one for each endpoint, and timed their union again
through the same pins on both (``make extraction_table``, with
``flow/extraction_paths.tcl`` and ``flow/extraction_table.py``). Setup is
at SS and hold at FF. The sign-off command's SS, TT and FF SPEF files of each
level are the same file, since ASAP7 has one set of rules, so only the
Liberty corner differs between setup and hold.

In the tables a positive difference means that sign-off reads more slack
than the flow. The difference is split into the launch clock (for a port,
the register that its budget counts from), the capture side (capture clock,
setup or hold time and reconvergence), the cells of the data path with the
launch register's clock-to-output, and its wires. ``C path`` and ``R path``
compare the summed capacitance and resistance of the data path's nets.
The tables were generated by ``flow/extraction_table.py`` and show the worst
paths on the flow's SPEF, with ``u_accum0/cfg_rdata[5]`` added at the top. A pair of points can appear twice when the two
extractions' worst paths between them run through different cells.

Summary over all paths compared, same paths before and after the trial
below (ps):

==========  ======  =====  =======================  =======================  =================
level       corner  paths  difference, flow rules   difference, trial rules  worst slack,
                           (mean, least, most)      (mean, least, most)      flow / trial / sign-off
==========  ======  =====  =======================  =======================  =================
kf_accum    SS      24     +3.4, +1.7, +5.5         +0.5, -0.4, +1.8         +30.8 / +33.7 / +33.3
kf_accum    FF      22     -0.3, -1.0, +0.3         -0.1, -0.6, +0.3         +11.3 / +11.4 / +11.6
kf_pairing  SS      25     +3.8, +1.7, +7.5         +0.7, -0.2, +2.2         +41.5 / +44.5 / +45.1
kf_pairing  FF      25     -0.5, -2.5, +0.3         -0.3, -2.1, +0.3         +8.1 / +8.1 / +8.1
ankaa_kf    SS      26     +2.6, -7.3, +10.5        +1.5, -7.0, +5.3         +4.8 / +5.6 / +9.3
ankaa_kf    FF      21     -0.4, -1.2, +0.1         -0.2, -0.9, +0.2         +11.9 / +11.7 / +11.1
==========  ======  =====  =======================  =======================  =================

kf_accum
~~~~~~~~

::

  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  start                                   end                                flow   sign-off  diff   launch  capture  cells  wires  C path  R path
  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  u_config.base_factor[2]/QN              u_inner_front.vote_offset[24]/D    +30.8  +34.7     +3.9   -2.0    -2.0     -3.3   -0.5   -9%     +3%
  g_column[6]...u_sram/rdata_out[18]      ...u_sram/wdata_in[7]              +30.9  +33.3     +2.4   -1.6    -1.8     -2.9   +0.2   -8%     +2%
  u_outer_front.vote_step[1]/QN           g_column[6]...read_vote/D          +31.4  +35.5     +4.1   -1.9    -1.5     -3.6   +0.0   -14%    +2%
  u_config.base_factor[1]/QN              u_inner_front.vote_offset[13]/D    +31.4  +34.5     +3.1   -2.0    -1.9     -3.0   +0.1   -13%    +2%
  u_inner_front.vote_step[1]/QN           g_column[6]...read_address[2]/D    +31.5  +37.0     +5.5   -1.9    -0.5     -4.1   +0.0   -15%    +2%
  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  SS: 24 paths, difference mean +3.4 ps, least +1.7 ps, most +5.5 ps

  u_config.base_factor[2]/QN              u_config.base_factor[4]/SI         +11.3  +11.6     +0.3   -0.7    -1.1     -0.1   +0.0   -22%    +3%
  u_inner_store.count[0][0]/QN            u_inner_store.count[1][4]/SI       +12.3  +12.2     -0.1   -0.8    -0.8     -0.1   +0.0   -13%    +2%
  u_outer_store.count[0][1]/QN            u_outer_store.count[0][2]/SI       +12.6  +12.3     -0.3   -0.3    -0.2     -0.2   +0.0   -19%    +2%
  FF: 22 paths, difference mean -0.3 ps, least -1.0 ps, most +0.3 ps

kf_pairing
~~~~~~~~~~

::

  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  start                                   end                                flow   sign-off  diff   launch  capture  cells  wires  C path  R path
  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  radius[39]/QN                           g_slice[11]...u_entry.q[112]/D     +41.5  +48.8     +7.2   +1.3    +1.8     -7.0   +0.2   -11%    +2%
  g_slice[6].u_slice.u_compared.q[37]/QN  g_slice[6]...u_ranked.q[4]/D       +42.0  +46.7     +4.7   +1.6    +2.1     -4.2   +0.0   -16%    +2%
  g_slice[14].u_slice.radius_bank[2]/QN   g_slice[14]...u_compared.q[35]/D   +42.4  +45.1     +2.7   +1.1    +1.5     -2.3   +0.1   -14%    +2%
  g_slice[17].u_slice.radius_bank[2]/QN   g_slice[17]...u_compared.q[34]/D   +42.4  +46.8     +4.4   +1.0    +1.6     -3.8   +0.0   -18%    +2%
  g_track[2].u_track.q[4]/QN              g_slice[20]...u_compared.q[11]/D   +42.5  +45.8     +3.2   +0.9    +1.0     -3.1   +0.0   -13%    +2%
  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  SS: 25 paths, difference mean +3.8 ps, least +1.7 ps, most +7.5 ps

  g_slice[1]...u_compared.q[46]/QN        g_slice[3]...u_compared.q[45]/SI   +8.1   +8.1      +0.0   +1.8    +1.7     -0.2   +0.0   -12%    +2%
  g_slice[2]...u_compared.q[11]/QN        g_slice[4]...u_compared.q[8]/SI    +8.7   +8.5      -0.2   +1.6    +1.4     -0.4   +0.0   -15%    +2%
  g_slice[2]...u_compared.q[47]/QN        g_slice[3]...u_compared.q[36]/SI   +9.4   +8.3      -1.0   +1.6    +1.7     -0.9   -0.0   -37%    +2%
  FF: 25 paths, difference mean -0.5 ps, least -2.5 ps, most +0.3 ps

ankaa_kf
~~~~~~~~

::

  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  start                                   end                                flow   sign-off  diff   launch  capture  cells  wires  C path  R path
  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  daq_in[264]                             u_daq.west_stage[264]/D            +4.8   +9.3      +4.5   +8.2    +12.5    -0.8   +0.5   -3%     +1%
  daq_in[196]                             u_daq.west_stage[196]/D            +7.1   +11.7     +4.5   +8.1    +12.4    -0.6   +0.4   -1%     +2%
  daq_in[114]                             u_daq.west_stage[114]/D            +10.3  +18.7     +8.4   +8.1    +12.5    -3.6   -0.3   -11%    +1%
  u_pairing/peak_outer_ready[0]           gen_slice[0]...main_data[23]/D     +10.7  +11.6     +1.0   +3.5    +5.8     -1.6   +2.9   +2%     +2%
  u_accum1/peak_inner_valid               gen_slice[1]...skid_data[3]/D      +11.1  +13.9     +2.8   +7.2    +5.0     -4.9   +0.0   -10%    +2%
  u_accum0/cfg_rdata[5]                   u_regfile.response_data[5]/D       +23.3  +15.9     -7.3   +7.5    +5.9     +1.8   +3.9   +4%     +1%
  ======================================  =================================  =====  ========  =====  ======  =======  =====  =====  ======  ======
  SS: 26 paths, difference mean +2.6 ps, least -7.3 ps, most +10.5 ps

  pwdata[12]                              u_apb.request_wdata[12]/D          +11.9  +11.1     -0.7   +4.0    +4.5     -0.2   +0.0   -17%    +2%
  pwdata[28]                              u_apb.request_wdata[28]/D          +12.3  +11.6     -0.7   +4.0    +4.3     -0.4   -0.0   -23%    +2%
  FF: 21 paths, difference mean -0.4 ps, least -1.2 ps, most +0.1 ps

Where the difference comes from
-------------------------------

Resistance agrees. Summed over every net, sign-off's resistance is 1.5 to
2.0% higher, and a least-squares fit of each net's resistance to its wire
length per layer and its vias (``flow/extraction_fit.py``, over the 129,263
routed nets of the three levels, DEF against SPEF) gives the same ohms per
micron on every layer within 0.1%. The 2% comes from the vias, which sign-off
gives 2.7 to 7.0% more resistance.

Capacitance differs, and by layer. Summed over every net, sign-off's is 7.5
to 10% lower. The same fit gives, per micron of wire (fF):

=====  ============  =====  ========  ======
layer  length (um)   flow   sign-off  ratio
=====  ============  =====  ========  ======
M2     186,105       0.191  0.157     0.822
M3     244,512       0.166  0.157     0.943
M4     221,766       0.167  0.159     0.952
M5     182,670       0.144  0.137     0.950
M6     161,408       0.177  0.184     1.041
M7     32,438        0.104  0.110     1.058
=====  ============  =====  ========  ======

So the flow overstates the capacitance of the lower layers and understates
that of M6 and M7. In the partitions, whose data paths run on M2 to M5, the
flow's cells are slower than sign-off's by 2 to 7 ps a path, and the flow is
pessimistic in setup by 3.4 to 3.8 ps on average. The partitions' clock
arrival moves by 0.5 to 3.4 ps (earlier in ``kf_accum``, later in
``kf_pairing``), by about as much at launch as at capture, so it largely
cancels.

At the top, the clock trunk runs on M6 and M7, so sign-off's clock is the
slower one, by 3.5 to 8.2 ps at the launching registers and 5.0 to 12.5 ps
at the capturing ones. The input ports' budgets count from a register near the mean
arrival, so they move with the launch side. The long partition output wires
add a second effect: on ``u_accum0/cfg_rdata[5]`` the flow's SPEF splits the
965 ohm net into 21 sections with its 9.5 fF spread along them. Sign-off's
gives the long middle segment as one 740 ohm resistor and puts 6.4 fF of the
net's 10.7 fF at its far node, which adds 3.9 ps of wire delay. That is the 7 ps of R11. Hold differs by at most 2.5 ps at
every level.

The port budgets and the order of the SDC
-----------------------------------------

The first runs of this comparison read the SDC before the SPEF, as
``flow/stages/final.tcl`` and ``flow/flat_timing.tcl`` do. The top's worst
setup path in the sign-off command's own report, ``daq_in[264]`` into
``u_daq.west_stage[264]`` at +8.3 ps, then read +17.6 ps on the flow's SPEF
and +22.0 ps on sign-off's. The SDC's mean clock
arrival, taken before any parasitics are read, picks another register for
the input budgets (``u_cand.cand_data[71]`` against sign-off's
``u_outer_buffer.entry[2122]``). With the SDC read after the SPEF the same
path reads +4.8 and +9.3 ps, so 1.0 ps from sign-off's figure on the same
parasitics. This order gap of 12.8 ps on the top's input ports is larger than
any gap of the extraction. The comparison above and ``context_timing`` use
the order of sign-off. Flat timing of the R11 base revision (function, SS)
read +9.3 ps setup and +26.2 ps hold in either order, since its worst paths
lie inside ``u_accum2``.

Adjusting the flow's rules
--------------------------

The layout tool has no ``adjust_rc``, so we scaled the coupling and fringe
capacitance of each layer in a copy of the platform's rules
(``flow/scale_rules.py``, M2 0.82, M3 0.94, M4 0.95, M5 0.95, M6 1.04,
M7 1.06, resistance unchanged). In a scratch session on the R10 and R11
databases the stock rules gave back the flow's SPEF (the same ground
capacitance, coupling capacitance and resistance at every level, with the
couplings listed in another order). The scaled rules gave a SPEF within 1.8
to 2.8% of sign-off's total capacitance, against 7.5 to 10% before. The
summary table above gives the slacks on the same paths. The partitions now agree within -0.4 to +2.2 ps in
setup. At the top the clock gap shrinks from 3.5 to 12.5 ps to 1.0 to 6.4 ps,
and ``u_accum0/cfg_rdata[5]`` stays at -7.0 ps, since no scale moves
capacitance along a net (columns as in the tables above):

::

  daq_in[264]                             u_daq.west_stage[264]/D            +5.6   +9.3      +3.7   +2.9    +6.3     -0.8   +0.5   -2%     +1%
  u_pairing/peak_outer_ready[0]           gen_slice[0]...main_data[23]/D     +11.4  +11.6     +0.2   +1.0    +2.6     -1.0   +2.5   +1%     +2%
  u_accum0/cfg_rdata[5]                   u_regfile.response_data[5]/D       +23.0  +15.9     -7.0   +5.0    +2.7     +1.3   +3.5   +2%     +1%

Recommended ECO margins
-----------------------

The margin of a level is the worst case in which the flow reads more slack
than sign-off, rounded up to the next picosecond, with the SDC read after the
SPEF. The figure in brackets is that worst difference (sign-off less flow),
all in ps:

==========  ==================  =================  ===================  ==================
level       setup, flow rules   hold, flow rules   setup, scaled rules  hold, scaled rules
==========  ==================  =================  ===================  ==================
kf_accum    0 (+1.7)            1 (-1.0)           1 (-0.4)             1 (-0.6)
kf_pairing  0 (+1.7)            3 (-2.5)           1 (-0.2)             3 (-2.1)
ankaa_kf    8 (-7.3)            2 (-1.2)           7 (-7.0)             1 (-0.9)
==========  ==================  =================  ===================  ==================

The top's ECO keeps its 10 ps setup margin, which covers the 7.3 ps of the
partition output wires. The margins are on top of the SDC's uncertainties.

What was not done
-----------------

* Only the 20 to 26 worst paths of each level and corner were compared, so a
  worse case elsewhere is possible. TT was not compared.
* The scaled rules were tried on a scratch extraction of finished layouts,
  not in a rebuilt layout, where repair would act on the new parasitics.
* The final revision was not compared, since no sign-off SPEF of it exists.
* Via resistance (2.7 to 7.0% lower in the flow) and the lumping of long
  segments at the top are not corrected by the scaled rules.
* The flow and flat timing still read the SDC before the SPEF. Neither
  script was changed here.
