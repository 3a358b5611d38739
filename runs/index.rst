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
07    mstg_site tree and route   routed        -0.017      -0.020      +0.030     0            244    201,740 synth
08    mstg_site sign-off         signed off    -0.265      -0.514      +0.045     --           235    281,925 placed
08    mstg_top tree, route       global route  -10.100     --          -0.308     2,017        --     168,134 synth
09    mstg_site rebuilt, signed  signed off    -0.148      -0.329      +0.038     --           5      275,322 placed
09    mstg_top west strip        global route  -2.401      -40.3       +0.102     797          --     168,134 synth
10    mstg_top route, sign-off   signed off    -3.804      -60.4       -0.076     663          115    338,825 placed
11    mstg_site at 52 %, ECOs    signed off    +0.271      0.000       +0.050     0            0      274,741 placed
12    mstg_top drawn H-tree      signed off    -1.744      -42.7       +0.058     399          389    352,338 placed
13    mstg_top stacks on grid    signed off    -1.741      -42.6       +0.058     399          105    352,338 placed
14    mstg_top stacks, clock     routed        -3.698      -77.1       --         447          86     --
15    mstg_top whole-route ECO   signed off    -1.522      -19.2       +0.054     407          162    365,215 placed
16    mstg_top second ECO round  signed off    -1.229      -16.4       +0.090     407          94     366,288 placed
17    mstg_site new budgets      signed off    +0.292      0.000       +0.053     0            0      275,465 placed
17    mstg_top clock, two ECOs   routed        -3.446      --          +0.079     --           93     --
18    mstg_top third ECO round   stopped       --          --          --         --           --     --
19    mstg_site rebuilt          signed off    +0.159      0.000       +0.051     0            0      275,020 placed
19    mstg_top clones, 3 ECOs    signed off    -1.047      -31.0       +0.024     455          60     395,736 placed
20    mstg_top log fence, band   signed off    -0.978      -6.3        +0.080     264          10     397,704 placed
21    mstg_top reset tree, ECOs  signed off    -0.245      -0.3        +0.101     0            22     364,714 placed
22    mstg_top closing rounds    signed off    -0.043      -0.04       +0.101     0            0      369,667 placed
23    mstg_top rebuilt, padding  signed off    -0.372      -1.35       +0.091     0            0      375,595 placed
24    mstg_top group counters    signed off    +0.046      0.000       +0.011     10           1      382,374 placed
25    mstg_top tree, 10 ECOs     signed off    +0.352      0.000       +0.096     15           0      388,387 placed
26    mstg_top kept clock wires  signed off    +0.299      0.000       +0.098     19           0      385,287 placed
27    mstg_top density 0.40      global route  --          --          --         56,612       --     --
28    mstg_top clock stage       signed off    +0.348      0.000       +0.100     19           0      385,587 placed
29    mstg_site input diodes     signed off    +0.159      0.000       +0.051     0            0      275,442 placed
30    mstg_top 16 ts, fixes      signed off    -2.497      -141.070    +0.047     0            3      426,504 placed
31    mstg_site rebuilt again    signed off    +0.159      0.000       +0.051     0            0      275,442 placed
31    mstg_top set registers     signed off    +0.247      0.000       +0.101     0            8      406,202 placed
32    mstg_top closing steps     ECO round 2   -0.428      --          +0.101     0            32     --
33    mstg_site port buffers     signed off    +0.314      0.000       +0.057     0            0      275,323 placed
34    mstg_top antenna stage     signed off    +0.416      0.000       +0.096     --           0      405,290 placed
35    mstg_top mend stage        signed off    +0.416      0.000       +0.096     --           0      405,368 placed
====  =========================  ============  ==========  ==========  =========  ===========  =====  =============

Run 01's WNS is after setup repair (-0.116 ns and -0.201 ns before it). Run 05's WNS and TNS
are after global route; at placement it gave +0.093 ns and 0. Run 06 stopped in global route and was
withdrawn. Run 07's figures are the flow's own extraction of the routed site (hold at ff), run 08's
site row the sign-off command's (DRC as router markers); run 08's top row is after global route
without repair, before the detailed route, which the top has not reached. Run 09's top row is
after repair on global-route parasitics (hold at ff). Run 10's top row is the sign-off command's on the
second routed top (hold at ff, DRC as router markers), with the global route's overflow. Runs
11 and 12 are the sign-off command's figures; run 11's site ends SIGNOFF PASS, and run 12's top
is written from its detailed route, since its ECO round stalled. Run 14's row is the flow's own
extraction of its detailed route, without an ECO (runs/14_top_eco_reroute.rst). Runs 15 and 16
are the sign-off command's figures on the first and second ECO rounds; run 15's was run outside
the checkout, without the lock comparison, and run 16's ends SIGNOFF OPEN. Run 17's site row is
the sign-off command's after its third ECO round (SIGNOFF FAIL on 4 slew pins and 1 capacitance
pin), its top row the flow's own extraction after the second ECO round (router markers as DRC).
Run 18 was cut off by the machine's replacement and its database lost
(record 'Runs 17 and 18: site budgets, the receiver's fence and top clocks'). Run 19's rows are the sign-off
command's on both levels rebuilt from synthesis (record 'Run 19: both levels rebuilt from
synthesis, the top's gates cloned'); the site ends SIGNOFF PASS, the top SIGNOFF FAIL (clock
slew at tt), with the top's global-route overflow and the sign-off's router markers. Run 20's row
is the sign-off command's on the top built again from its floorplan with the fail log fenced and
a 500 um core band (record 'Run 20: the fail log's fence and a taller core band'), SIGNOFF OPEN,
with the global route's overflow at 15 congestion rounds.
Run 21's row is the sign-off command's on the top built again from its floorplan with the core
reset and scan enable buffered by place, one H-tree buffer a branch and three ECO rounds on kept
guides (record 'Run 21: a reset tree by place, twin H-tree buffers, ECO rounds on kept guides'),
SIGNOFF FAIL on five open clock nets (no parasitics), with the global route's overflow at 50
congestion rounds; an earlier build of the run, with two more fences, was stopped at global route
(155,283 gcells over).
Run 22's row is the sign-off command's on run 21's top continued from its second ECO round: the
third round run again with its unguided nets made anew, and three closing rounds with repeaters
at slow macro pins, room at router markers and a wider setup margin (record 'Run 22: the third
round again, and three closing rounds'), SIGNOFF OPEN with 27 checks passed (routing, DRC, LVS
and parasitics clean), with run 21's global-route overflow.
Run 23's row is the sign-off command's on the top rebuilt from synthesis on the registered
decrement of the fail merge, with the padding below the taps set again in each ECO round, slew
repaired on the new guides, diodes placed beside their pins, the closing rounds splitting slow
tap tree buffers and a fourth closing round trimming the leaves at the taps' outputs (record 'Run 23: the top rebuilt on the registered decrement, padding set each
round'), SIGNOFF OPEN with 28 checks passed (electrical clean since this run), with no overflow after the global route's 50 congestion rounds.
Run 24's row is the sign-off command's in the release's ``make signoff`` on the top rebuilt from
synthesis on counters with registered group carries, with every ECO round trimming the leaves at
the taps' outputs and repairing setup without pin swaps, its closing rounds run a second time after
the repeater fix (record 'Run 24: the top rebuilt on counters with registered group carries'),
SIGNOFF FAIL with 26 checks passed (electrical 1 pin, routing and DRC 1 marker on an H-tree leaf,
31 antenna nets open), with 10 gcells over after the global route.
Run 25's row is the sign-off command's in a ``make signoff`` on the top taken again from its tree
stage on run 24's placement, with the H-tree's runs kept clear of their own net's stubs, macro
outputs buffered in every round, clkbuf_8 as the padding's trim cell and three last rounds that
keep the clock (record 'Run 25: the H-tree drawn with its own spacing, the clock kept at last'),
SIGNOFF FAIL with 27 checks passed (routing and DRC clean; clocks and electrical failed, 24
antenna nets open), with 15 gcells over after the global route.
Run 26's row is the sign-off command's in a ``make signoff`` on the top taken again from its tree
stage on run 24's placement, with the tracks beside the drawn H-tree kept free and each round's
whole route keeping the wires of the clock nets whose cells it did not change (record 'Run 26: free
tracks beside the H-tree, clock wires kept in each route'), SIGNOFF FAIL with 27 checks passed
(clocks and electrical clean on the layout and failed only on stale pending rows, 20 antenna nets
open), with 19 gcells over after the global route.
Run 27 placed the top at a density of 0.40 to spread the core band and was stopped at its global
route, 56,612 gcells over (record 'Run 27: the core band spread, stopped at global route').
Run 28's row is the sign-off command's in a ``make signoff`` on run 26's tenth ECO round continued
by a stage that sets the H-tree's leaf stubs and the padding below the taps once more and one more
closing round (record 'Run 28: the clock set once more on the tenth round, one more round'),
SIGNOFF OPEN with 29 checks passed (10 antenna nets open), with run 26's global route (19 gcells
over); the project's tap spread, insertion and core skew checks pass again.
Run 29's row is the sign-off command's on the site built again from its third ECO round with a
diode at the first gate of each north input (record 'Run 29: a diode at each north input of the
site, the top started on it'), SIGNOFF PASS with 28 checks; the top built again on it is not yet
through sign-off.
Run 30's row is the sign-off command's in a ``make signoff`` on the top rebuilt from synthesis on
the mended ports and registers with 16 timing sets, through ten ECO rounds, the clock stage and
the closing round (record 'Run 30: the top rebuilt on the mended ports and registers, 16 sets'),
SIGNOFF FAIL with 24 checks passed (slack -2.497 ns, electrical, routing, DRC and LVS failed on the
timing-set table; 51 antenna nets open), with 0 gcells over after the global route; the site's
row of the same run is SIGNOFF PASS with 28 checks.
Run 31's row is the sign-off command's on the top rebuilt from synthesis on registered
timing-set selects and loads, through two ECO rounds, the clock stage and the closing round
(record 'Run 31: the top rebuilt on registered timing-set selects'), SIGNOFF FAIL with 23 checks
passed (setup and hold met; clocks and electrical failed on a few pins, levels on the site's run
in another folder and passed when run again; 14 router markers, 8 DRC errors, 3 LVS shorts and
70 antenna nets open), with 0 gcells over after the global route; the site's row is SIGNOFF PASS
with 28 checks, on the site rebuilt from its committed files (0 gcells over after its global
route).
Run 32's row is the flow's own extraction of its second ECO round (read by the clock stage, hold
at ff, DRC as router markers), on the top rebuilt from committed files with the closing
round's own steps (record 'Run 32: the top rebuilt with the closing round's own steps'); the build
had not finished when the record was written, and every figure so far equals run 31's.
Run 33's row is the sign-off command's on the site rebuilt with its port buffers at its pins and
a last repair of slew, capacitance and antennas after its diodes (record 'Run 33: the site's port
buffers at its pins'), SIGNOFF PASS with 28 checks; the GDS antenna check passed on its final.
Run 32's top was not finished; the top begun on run 33's site reached its first route (15 router
markers, 791 antenna nets by check_antennas, 778 by the GDS check) and was started again on the
site's abstract with diffusion by join layer.
Run 34's row is the sign-off command's on the top finished on run 33's site, with the antenna
stage on the closing round's wires (record 'Run 34: the top finished on run 33's site, with
diodes on its wires'), SIGNOFF FAIL with 24 checks passed: routing, DRC, LVS and clocks clean on
the layout and failed only on stale pending rows; electrical (one net, one macro output) and 2
antenna nets open; the GDS antenna check failed 1 net.
Run 35's row is the sign-off command's on the top finished from run 34's closing round with the
mend stage and the antenna stage once more (record 'Run 35: the top's last misses mended on its
routed wires'), SIGNOFF PASS with 30 checks; the GDS antenna check and the project's own
checks passed on it.
