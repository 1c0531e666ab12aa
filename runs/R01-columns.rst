R01: accumulator size against COLUMNS
=====================================

The plan estimates 58,000 placed instances for each accumulator at eight
columns. We synthesized ``kf_accum`` at four settings of ``COLUMNS`` with
``tools/columns_count.sh``, at the slow corner, on the accumulator RTL of
commit eafa9cd (base revision). Cells include the SRAMs.

=======  =====  =========  ==================
COLUMNS  SRAMs  cells      registers
=======  =====  =========  ==================
4        8      13,784     3,596
6        12     16,680     4,132
8        16     20,586     4,668
10       20     23,701     5,204
=======  =====  =========  ==================

Each column costs about 1,600 cells and the shared input stages, peak stores
and configuration about 7,300. Placement adds buffers and repair: at eight
columns the first placement (R02) held 27,571 cells. No setting comes near
58,000. Ten columns would be nearest (about 31,000 placed), but it needs 80
SRAMs where the specification asks for 64, and its 6-bit column fields no
longer fit the 96-bit candidate. We keep ``COLUMNS`` = 8. The accumulator
stays at about half its planned size, and the floorplan is sized from the
synthesis rather than from the estimate.

The script was seen to fail on a bad input: at ``COLUMNS`` = 99 the column
offset check of ``kf_vote_bank`` stops elaboration and the script exits with
an error.
