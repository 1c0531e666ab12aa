Runs
====

One line a run that decided something. WNS and TNS are setup figures at the
SS corner, after the stage named, with placement or global-route parasitics.
Hold is with ideal clocks. Overflow is in global-route tracks. Area is the
standard-cell area of the level itself, without macros or partitions. B01
to B04 hold the bench figures.

====  ==========================  ============  ==========  ==========  =========  =========  =====  =========  ==================================
run   level                       stage         WNS (ps)    TNS (ps)    hold (ps)  overflow   DRC    area um2   record
====  ==========================  ============  ==========  ==========  =========  =========  =====  =========  ==================================
R01   kf_accum at COLUMNS 4..10   synthesis     --          --          --         --         --     see rec.   `R01 <R01-columns.rst>`_
R02   kf_accum                    placement     +12.8       0           +19.1      not run    --     3,804      `R02 <R02-first-placement.rst>`_
R02   kf_pairing                  placement     +29.3       0           +16.2      not run    --     7,744      `R02 <R02-first-placement.rst>`_
R02   ankaa_kf                    placement     -471.2      -76,756     +16.8      not run    --     6,445      `R02 <R02-first-placement.rst>`_
R03   kf_accum base               global route  +20.2       0           +18.8      9          --     3,831      `R03 <R03-floorplan.rst>`_
R03   kf_accum final              global route  -0.7        --          +15.7      17         --     4,143      `R03 <R03-floorplan.rst>`_
R03   kf_pairing                  global route  +24.3       0           +17.0      1          --     7,570      `R03 <R03-floorplan.rst>`_
R03   ankaa_kf base               global route  -90.1       -2,793      +35.3      7,398      --     6,603      `R03 <R03-floorplan.rst>`_
R03   ankaa_kf final              global route  -136.6      -190,417    +3.5       16,178     --     6,662      `R03 <R03-floorplan.rst>`_
R04   ankaa_kf base               placement     -22.5       -22.5       +17.2      not run    --     --         `R04 <R04-top-rtl.rst>`_
R04   ankaa_kf final              placement     -38.3       -116.7      +17.3      not run    --     --         `R04 <R04-top-rtl.rst>`_
R05   ankaa_kf base               placement     +1.0        0           +26.3      not run    --     --         `R05 <R05-top-rtl.rst>`_
R05   ankaa_kf final              placement     -117.5      -8,396      +2.6       not run    --     --         `R05 <R05-top-rtl.rst>`_
R06   kf_accum base               global route  +20.2       0           +18.8      9          --     3,831      `R06 <R06-placed.rst>`_
R06   kf_accum final              placement     +18.2       0           +15.7      not run    --     4,143      `R06 <R06-placed.rst>`_
R06   kf_pairing                  global route  +24.3       0           +17.0      1          --     7,570      `R06 <R06-placed.rst>`_
R06   ankaa_kf base               global route  -72.2       -1,098      +31.0      7,615      --     7,181      `R06 <R06-placed.rst>`_
R06   ankaa_kf final              placement     +21.3       0           +13.0      not run    --     7,149      `R06 <R06-placed.rst>`_
R07   kf_accum base               routed        +13.3       0           +9.8       --         0      --         `R07 <R07-partitions-routed.rst>`_
R07   kf_pairing                  routed        +8.3        0           +9.3       --         0      --         `R07 <R07-partitions-routed.rst>`_
R08   ankaa_kf base               global route  -72.4       --          --         14,592     --     --         `R08 <R08-top-routed.rst>`_
R08   ankaa_kf base               routed        +13.9       0           +11.3      1,043      0      --         `R08 <R08-top-routed.rst>`_
R10   kf_accum base               sign-off      +35.5       0           +11.6      --         0      4,094      `R10 <R10-signoff.rst>`_
R10   kf_pairing                  sign-off      +46.9       0           +8.1       --         0      8,436      `R10 <R10-signoff.rst>`_
R10   ankaa_kf base               sign-off      -4.0        -4.0        +12.2      --         --     7,736      `R10 <R10-signoff.rst>`_
R10   all levels, final revision  routed        see R10     --          --         --         0      --         `R10 <R10-signoff.rst>`_
R11   ankaa_kf base, ECO'd        sign-off      +8.3        0           +11.3      --         0      7,740      `R11 <R11-top-eco.rst>`_
R12   kf_accum base               sign-off      +7.3        0           +8.2       --         0      4,275      `R12 <R12-base-step.rst>`_
R12   kf_accum final              sign-off      +26.8       0           +9.1       --         0      4,615      `R12 <R12-base-step.rst>`_
R12   kf_pairing final            sign-off      +46.9       0           +8.1       --         0      8,436      `R12 <R12-base-step.rst>`_
R12   ankaa_kf final              sign-off      +3.4        0           +11.2      --         0      7,678      `R12 <R12-base-step.rst>`_
R12   ankaa_kf base               sign-off      -2.3        -2.3        +11.3      --         0      7,804      `R12 <R12-base-step.rst>`_
R13   kf_accum base, contexts     routed        +1.8        0           +8.5       --         --     --         `R13 <R13-extraction.rst>`_
R13   kf_accum final, contexts    routed        +21.4       0           +9.6       --         --     --         `R13 <R13-extraction.rst>`_
R13   kf_accum final of R11       routed        -17.7       -95.5       +9.9       --         --     --         `R13 <R13-extraction.rst>`_
R13   all levels, extraction      routed        see R13     --          --         --         --     --         `R13 <R13-extraction.rst>`_
R14   ankaa_kf base, R11 layout   static IR     --          --          --         --         --     --         `R14 <R14-ir-drop.rst>`_
R15   ankaa_kf base               sign-off      +11.2       0           +11.3      --         0      7,811      `R15 <R15-reset-skew.rst>`_
R15   ankaa_kf final              slack only    +3.4        0           +11.2      --         --     7,678      `R15 <R15-reset-skew.rst>`_
R15   partitions, release         sign-off      --          --          --         --         0      --         `R15 <R15-reset-skew.rst>`_
R15   all levels, new machine     rebuild       --          --          --         --         0      --         `R15 <R15-reset-skew.rst>`_
R16   partitions, both revisions  release       --          --          --         --         0      --         `R16 <R16-release.rst>`_
R16   ankaa_kf final              sign-off      +3.4        0           +11.2      --         0      7,678      `R16 <R16-release.rst>`_
R16   ankaa_kf, both revisions    release       --          --          --         --         0      --         `R16 <R16-release.rst>`_
R17   kf_accum base, first run    sign-off      --          --          --         --         0      4,220      `R17 <R17-extraction-scale.rst>`_
R17   kf_accum base               sign-off      +1.8        0           +8.6       --         0      4,220      `R17 <R17-extraction-scale.rst>`_
R17   kf_accum final              sign-off      +21.1       0           +9.1       --         0      4,598      `R17 <R17-extraction-scale.rst>`_
R17   kf_pairing, both revisions  sign-off      +22.7       0           +9.7       --         0      8,319      `R17 <R17-extraction-scale.rst>`_
R17   ankaa_kf base, 7 ps ECO     sign-off      +2.3        0           +11.8      --         0      7,711      `R17 <R17-extraction-scale.rst>`_
R17   ankaa_kf final, 7 ps ECO    sign-off      -1.7        -1.7        --         --         --     --         `R17 <R17-extraction-scale.rst>`_
R17   ankaa_kf base               sign-off      +3.4        0           +11.5      --         0      7,711      `R17 <R17-extraction-scale.rst>`_
R17   ankaa_kf final              sign-off      +8.4        0           +8.8       --         0      7,709      `R17 <R17-extraction-scale.rst>`_
R18   kf_accum base               sign-off      +1.3        0           +8.8       --         0      4,226      `R18 <R18-sram-clock-lead.rst>`_
R18   kf_accum final              sign-off      +13.6       0           +10.4      --         0      4,321      `R18 <R18-sram-clock-lead.rst>`_
R18   ankaa_kf base, slack only   sign-off      +0.7        0           +10.4      --         --     --         `R18 <R18-sram-clock-lead.rst>`_
R18   ankaa_kf final, slack only  sign-off      +3.3        0           +8.8       --         --     --         `R18 <R18-sram-clock-lead.rst>`_
R18   ankaa_kf base, first run    sign-off      --          --          --         --         --     --         `R18 <R18-sram-clock-lead.rst>`_
R18   ankaa_kf base               sign-off      +10.1       0           +10.9      --         0      7,774      `R18 <R18-sram-clock-lead.rst>`_
R18   ankaa_kf final              sign-off      +13.9       0           +9.0       --         0      7,772      `R18 <R18-sram-clock-lead.rst>`_
R18   all levels, make signoff    sign-off      see R18     --          --         --         0      --         `R18 <R18-sram-clock-lead.rst>`_
R19   all levels, correlation     extraction    see R19     --          --         --         --     --         `R19 <R19-accumulator-margin.rst>`_
R19   kf_accum base, ECO 5 ps     ECO           +2.4        0           --         --         0      4,227      `R19 <R19-accumulator-margin.rst>`_
R19   kf_accum, tree trials       clock tree    see R19     --          --         --         --     --         `R19 <R19-accumulator-margin.rst>`_
R19   partitions, both revisions  release       --          --          --         --         0      --         `R19 <R19-accumulator-margin.rst>`_
R19   ankaa_kf, both revisions    release       --          --          --         --         0      --         `R19 <R19-accumulator-margin.rst>`_
R20   kf_accum base               sign-off      +1.5        0           +12.3      --         0      4,115      `R20 <R20-scan-leaf-order.rst>`_
R20   kf_accum final              sign-off      +18.3       0           +9.6       --         0      4,265      `R20 <R20-scan-leaf-order.rst>`_
R20   ankaa_kf base               sign-off      +15.3       0           +3.8       --         0      7,666      `R20 <R20-scan-leaf-order.rst>`_
R20   ankaa_kf final              sign-off      +21.1       0           +10.0      --         0      7,612      `R20 <R20-scan-leaf-order.rst>`_
R21   all levels, both revisions  CI            --          --          --         --         0      --         `R21 <R21-ci-both-revisions.rst>`_
R22   kf_accum base               sign-off      +1.3        0           +12.3      --         0      4,116      `R22 <R22-spef-read-back.rst>`_
R22   kf_accum final              sign-off      +18.3       0           +9.6       --         0      4,265      `R22 <R22-spef-read-back.rst>`_
R22   kf_pairing, both revisions  sign-off      +22.6       0           +8.3       --         0      8,319      `R22 <R22-spef-read-back.rst>`_
R22   ankaa_kf base               sign-off      +6.3        0           +11.4      --         0      7,764      `R22 <R22-spef-read-back.rst>`_
R22   ankaa_kf final              sign-off      +11.0       0           +10.4      --         0      7,723      `R22 <R22-spef-read-back.rst>`_
H01   all levels, both revisions  hand-off      --          --          --         --         --     --         `H01 <H01-handoff.rst>`_
B02   ankaa_kf base RTL           bench         --          --          --         --         --     --         `B02 <B02-bench-assertions.rst>`_
B03   kf_accum final RTL          bench         --          --          --         --         --     --         `B03 <B03-bench-survivors.rst>`_
B04   ankaa_kf final RTL          bench         --          --          --         --         --     --         `B04 <B04-bench-windows.rst>`_
====  ==========================  ============  ==========  ==========  =========  =========  =====  =========  ==================================

DRC is the router's count and stays empty until detailed routing. From R07
on, routed rows give slack on the repair's own extraction at SS and FF
together (hold included), and R10 and R11 the sign-off command's figures.
The R03 top rows ran on the RTL of commit 32d5b24, before the top's timing
changes. R14 splits the top's static IR drop of R11 (1.39% VDD, 1.96% VSS, both
at ``u_accum3``) by layer and cause. The R13 accumulator rows give the
worst of the four ``part_id`` contexts on the flow's own SPEF, the final one
of R11 in context 2. The first R17 run of the base accumulator failed one
slew item and the first of the final top failed setup (R17 gives both).
The R18 "slack only" rows are the sign-off command's slack check on the tops
before their ECO took the tree stage's hold buffers off the readout inputs.
The R19 ECO row is the flow's own final report on a trial layout that was
not kept, and the R19 release rows ran on the R18 layouts.
R21 is a CI run (``make -j2 ci``) on both revisions, with early sign-off
and coverage on the final revision's configurations.
