.. ----------------------------------------------------------------------------
.. index.rst: table of implementation runs
.. ----------------------------------------------------------------------------

=================
Apapane-MSTG runs
=================

Each run that decided something has a record in this folder. Timing is at ss_100C_1v60 with
ideal clocks before the clock tree, 5% derates and 360 ps of setup uncertainty; hold before the
tree is with ideal clocks and says little. The runs are listed below.

====  =========================  ============  ==========  ==========  =========  ===========  =====  =============
Run   Level and stage            Reached       WNS (ns)    TNS (ns)    Hold (ns)  Overflow     DRC    Area (um2)
====  =========================  ============  ==========  ==========  =========  ===========  =====  =============
01    mstg_site placement        placed        +0.420      0.000       +0.527     --           --     195,998 synth
02    mstg_top placement, 16 ts  placed        +0.041      0.000       +0.194     --           --     184,150 synth
03    bench and mutants          RTL           --          --          --         --           --     --
04    mstg_top global route      global route  -9.965      -1189.073   --         80,955       --     --
05    mstg_top fences, 240 um    global route  -20.231     -1107.297   +0.192     12           --     167,085 synth
06    mstg_top centre fence      placed        -0.020      -0.020      +0.189     stopped      --     --
====  =========================  ============  ==========  ==========  =========  ===========  =====  =============

Run 01's WNS is after setup repair (-0.116 ns and -0.201 ns before it). Run 05's WNS and TNS
are after global route; at placement it gave +0.093 ns and 0. Run 06 stopped in global route and was
withdrawn. Detailed routing and DRC have not been run on either level, so the DRC column is empty.
