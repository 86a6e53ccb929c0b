.. ==========================================================================
.. runs.rst : table of flow runs
.. ==========================================================================

==========
Flow runs
==========

The runs that decided something are listed below, newest last. Timing is
setup at the SS corner with ideal clocks, 5% derate and 30 ps uncertainty,
from flow/report_timing.tcl, except r05, which has propagated clocks. No
run is routed, so routing overflow and DRC are not measured yet.

===  =======  =========  =====  ======  ==========  =======  ========  ===  =================  ================
Run  Commit   Stage      Taps   WNS ps  TNS ps      Hold ps  Overflow  DRC  Cells              Cell area um2
===  =======  =========  =====  ======  ==========  =======  ========  ===  =================  ================
r01  52d2d25  synthesis  2/3/4  \-      \-          \-       \-        \-   98,133 to 135,662  16,800 to 21,700
r02  52d2d25  placement  3      -288.6  -352,047.6  \-       \-        \-   131,089            17,513
r03  b02c696  placement  2      +67.8   0.0         \-       \-        \-   101,717            14,659
r04  bb87dfa  placement  2      +18.9   0.0         \-       \-        \-   101,779            14,659
r05  bb87dfa  stock CTS  2      -319.9  -3,039.2    -537.6   \-        \-   trial              \-
===  =======  =========  =====  ======  ==========  =======  ========  ===  =================  ================

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_repipelined_placement.rst, r04_trim_write_fix.rst, r05_stock_clock_tree.rst.
