.. ---------------------------------------------------------------------------
.. size_columns.rst : partition size against the number of difference columns
.. ---------------------------------------------------------------------------

Partition size at 8 and 16 difference columns
=============================================

The partition was synthesized twice from the RTL of commit ``cc12a89``, once
with ``DIFF_COLUMNS`` at 16 and once at 8, with the flow's synthesis script and
the functional constraints at the slow corner. Nothing else differed.

The counts below are taken from the synthesis result file of each run.

============  ======  =========  ===========  ================
Columns       Cells   Registers  Area (um2)   Worst slack (ps)
============  ======  =========  ===========  ================
16            49,025  19,506     17,110       -74
8             47,261  19,203     16,886       -81
============  ======  =========  ===========  ================

Halving the columns saves 1,764 cells (3.6%). The partition is about twice
the planned 25,000 cells at either setting, because the registers alone
(19,200 to 19,500) exceed the planned cell count. The windows (8,192 bits),
the input buffer (2,304), the result buffer (2,048), the best-shift copy
(1,024), the working and shadow weight tables (2,048) and the registered
ports (about 1,400) account for about 17,000 of them, and the difference
engine's pipeline for most of the rest.

``DIFF_COLUMNS`` stays at 16. Setting it to 8 would bring the partition only
3.6% nearer the estimate, while the brick interval would rise from about 44 to
at least 80 cycles. The corrected planned size of a partition is 49,000 cells
after synthesis at 16 columns, against the locked figure of 50,000.
