Runs
====

One line a run that decided something. Figures are at the SS corner with
placement parasitics unless the record says otherwise. Area is standard-cell
area of the level itself, without macros or partitions.

====  ==========================  =========  ==========  ==========  =========  ========  =====  ========  ================================
run   level                       stage      WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC    area um2  record
====  ==========================  =========  ==========  ==========  =========  ========  =====  ========  ================================
R01   kf_accum at COLUMNS 4..10   synthesis  --          --          --         --        --     see rec.  `R01 <R01-columns.rst>`_
R02   kf_accum                    placement  +12.8       0           +19.1      not run   --     3,804     `R02 <R02-first-placement.rst>`_
R02   kf_pairing                  placement  +29.3       0           +16.2      not run   --     7,744     `R02 <R02-first-placement.rst>`_
R02   ankaa_kf                    placement  -471.2      -76,756     +16.8      not run   --     6,445     `R02 <R02-first-placement.rst>`_
====  ==========================  =========  ==========  ==========  =========  ========  =====  ========  ================================

DRC is the router's count and stays empty until detailed routing.
