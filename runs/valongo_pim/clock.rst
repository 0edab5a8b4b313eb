Top clock: estimate against route
=================================

The routed top at 124ca2e (flow scripts of ea6b09f) spread its register
clock over 172 ps at SS on extracted wires, against 86 ps on the estimate
that the tree was balanced on (M6 wire). Hold repair then had to pay for the
difference, and hold still missed by 46.7 ps at FF.

Layers of the routed clock
--------------------------

The clock nets of that database lay on these layers (wire length from the
routed DEF):

=====  ========  =====
layer  length    share
=====  ========  =====
M2     11.7 mm   29%
M3     8.2 mm    20%
M4     13.4 mm   33%
M5     4.3 mm    11%
M6     1.8 mm    4%
M7     0.8 mm    2%
=====  ========  =====

On that reading the estimate was moved to M2 to M5
(``set_wire_rc -clock -layers {M2 M3 M4 M5}``) at 7b330f6.

Per-register comparison
-----------------------

On the same routed database, each register's clock arrival at SS was
computed on three wire estimates and on the extraction (11,830 registers):

============  =========  =====================  =================
estimate      mean       extracted - estimate   1 sigma of the
                         (mean)                 difference
============  =========  =====================  =================
M6            531.4 ps   +23.4 ps               25.1 ps
M2 to M5      601.9 ps   -47.1 ps               26.2 ps
M2 to M7      573.6 ps   -18.8 ps               24.5 ps
extracted     554.8 ps
============  =========  =====================  =================

The layer of the estimate moves the mean and leaves the scatter. The
scatter is by unit: against the M6 estimate, drain station 1 came 102 ps
later on the route, column station 1 84 ps, drain station 0 78 ps, column
station 0 47 ps and the channel interface 44 ps, while the merge FIFO came
17 ps later and the write skid 7 ps earlier. The late units are the ones
beside the keep-out and in the north strip, whose clock nets the router
takes round the keep-out or over the north lane row. The tree builder
estimates their wires as straight lines.

So the estimate's layer was not the cause of the spread. The M2 to M5
estimate of 7b330f6 raised the tree's mean at SS from 502.7 to 581.0 ps at
the tree stage (the register tree was delayed by seven stages to stay
behind the lane branches), and after repair left hold at -61.3 ps at FF
on placement estimates, with 5,636 hold buffers against 4,349, nearly all
at the channel interface's read-data registers: their leaf buffers sit in
the north strip, 110 um from their parent in the band, and the estimate
gave that wire 138 ps.

The estimate went back to M6 at the next commit. That build also stopped
in its global-route stage: with repair of slew and capacitance at 30% and
20% margins (meant for the 641 slew misses that the detailed route left at
ea6b09f), the router's incremental update in the setup repair that followed
ended with ``GRT-0229 Vertical edge usage exceeds the maximum allowed ...
usage=65535``, and the margins were taken out again.

Build at 5b2a5a4
----------------

With the new grid and the M6 estimate the tree stage looked better than
before (spread 47.8 ps at SS, hold +8.7 ps at FF after repair), but the
routed design spread the register clock by 533 ps. The worst sinks sit on
one leaf net, ``clknet_leaf_63_clk_regs``: its buffer stands at x = 92.4 um,
on the keep-out's west edge, and its 150 sinks include the ``out_valid``
registers of drain stations 0 and 1. Its route is 437 um long, 264 um of it
on M3 and 139 um on M2 (final DEF), so the stations' clock has a 1.18 ns
slew and arrives 480 ps after the register mean. The tree builder clusters
sinks with no regard to the keep-out, and the route then goes round it on
the lowest layers.

Clock on the first global route, trial S2 (61dd114)
---------------------------------------------------

The tree of trial S2 (``runs/valongo_pim/crossing.rst``: no register keep,
clock non-default rules off) was read in a separate session: its
database after tree repair, global route alone (no repair), and each leaf
net's registers timed at SS on the placement estimate and on the
global-route estimate (671 leaf nets; analysis script in the scratch tree,
not committed).

========================  ==================  ==================
register clock at SS      placement estimate  global-route estimate
========================  ==================  ==================
earliest                  474.7 ps            525.1 ps
mean                      494.1 ps            564.5 ps
latest                    521.0 ps            668.6 ps
========================  ==================  ==================

Per leaf, the route adds +40.3 to +150.2 ps (median +56.7, 90th percentile
+105.7). The late leaves are not scattered: they are the clock gates fed by
one net of the gate tree, ``clknet_1_1_0_clk``, a BUFx16f at (220.6, 143.1)
um driving five leaf buffers from x = 89.7 um (west of the keep-out) to the
north strip at y = 282 um, 306 um of pins' half perimeter and 640 um of
global-route guides, with no buffer on it. Mean difference by gated clock:
column station 0 +145.1 ps (its leaf buffer is the one west of the
keep-out), the write skid's two clocks +107 to +109 ps, the root station
+101.1 ps, columns 2 and 3 +91 to +94 ps, dispatch FIFO entry 2 +95.2 ps;
the gates on the other level-1 net (merge FIFO, drain stations 1 to 3,
column station 1) +43 to +70 ps, drain station 0 +107.2 ps behind a
314 um net (``max_length5034``). The builder's own repair of long clock
wires had split only two nets ("Found 2 long wires. Inserted 3 buffers in
2 nets."). An unbuffered net's delay grows with the square of its length,
so the route's detour round the keep-out and over the north lane row
costs these subtrees far more than the estimate's straight lines.

Trial U (scratch tree, T with ``repair_clock_nets -max_wire_length 100``
after the builder, so that no clock wire runs more than 100 um unbuffered)
split 10 more nets with 14 buffers. On the same global-route reading its
leaves' difference from the estimate became far more even (+33 to +65 ps
for all but the gates west of the keep-out: drain station 0 +103.2 ps,
column station 0 +77.5 ps), and the route's register mean fell from
564.5 to 538.8 ps. But the tree's own balance on the estimate, which pads
early clock gates and cannot pull late ones in, ended at a spread of
91.8 ps (T: 47.3 ps), and the global-route stage read setup -160.0 ps,
hold -77.8 ps at FF (TNS -3,507 ps) and a register spread of 203.7 ps:
worse than T on each figure, so it was not routed.

Trial V (scratch tree) is U with a balance step on global-route parasitics
after the first route: clock gates whose registers are more than 10 ps
ahead of the register mean, and lane branches more than 6 ps ahead of
their target, get BUFx2 stages, in two rounds with an incremental route
after each. Its first run balanced (26 stages: register earliest 497.2,
mean 545.7, latest 621.8 ps at SS against 504.1, 538.8 and 678.3 ps
before; lane pins from -38.3 to -10.1 ps to within -7.1 to +15.3 ps of
their targets), then stopped in the repair that follows with ``[ERROR
EST-0104] inconsistent parasitics state``: the stages were made in the
database, outside the resizer. Run again with a placement estimate of
every net after the step, it passed that point, balanced the same way and
then stopped in the setup repair with ``[ERROR GRT-0228] Horizontal edge
usage exceeds the maximum allowed. (128, 319) usage=65534 limit=3300``,
the router fault that trial S met without the step: the router's count
of an edge ran below zero after the step's two incremental routes. A
form that routes the whole design again after each round instead is
written; its run (W2, on T2's tree) was stopped unjudged once W had read
worse.

Trial W is the same step (incremental form) on T2's tree. It balanced in
two rounds with 47 stages (register earliest 522.3, mean 566.5, latest
722.2 ps at SS on the first route; 531.7, 574.5 and 658.6 ps after) and
the global-route stage ended, with no router fault this time: no overflow,
8 detours, but setup -53.9 ps at SS, hold -113.7 ps at FF (TNS -19,348 ps,
T2 without the step: -46.1 ps and -2,428 ps) and a register spread of
168.3 ps at SS. Hold repair runs on placement estimates, on which the
padded gates now look late, so it put its buffers where the route does
not need them; the worst hold path is a channel input (``rd_data[92]``
into ``u_channel_if.beat_data[92]``, nine hold buffers on it already).
A balance on the route would need hold repair on the route's parasitics
too, which stalled before (``flow/valongo_pim/global_route.tcl``). Not
taken on.

Lane clock pins across corners (7d914eb)
----------------------------------------

check-final at 7d914eb reads the lanes' clk pins plus insertion against
the top's register mean at -7.6 to +24.9 ps at SS and -53.5 to +11.1 ps at
FF (20 allowed). A trial on that run's final database and SPEF
(``read_top_corners``, both corners on the one extraction, as check-final
reads it) set every cell of the eight lane branches to LVT and read the
offsets again:

=======  ==================  ==================
lane     as routed SS / FF   all LVT SS / FF
=======  ==================  ==================
0        +1.5 / -34.5        -66.7 / -58.8
1        +24.9 / -29.8       -51.0 / -56.1
2        -5.1 / -53.5        -75.7 / -76.3
3        +9.9 / -38.4        -62.4 / -63.5
4        -0.1 / +10.6        -18.5 / +3.0
5        +11.5 / +11.1       +0.4 / +7.7
6        -7.6 / -28.7        -71.0 / -53.4
7        +1.5 / -19.4        -62.5 / -44.7
=======  ==================  ==================

With LVT branches the six padded lanes are early by about the same number
of picoseconds at both corners. The register mean moves from 568.8 ps at
SS to 353.8 ps at FF, and a lane's path moves by the same 215 ps, so what
the padded lanes lack is delay that is the same at both corners. Cells
don't give that: an LVT BUFx2 stage of the padding takes 19 ps at SS and
10.6 ps at FF, and the ECO's RVT swaps added 70.6 ps at SS but 22.8 ps at
FF on lane 2. Wire does, and the register tree has far more of it than the
lane branches (its level nets run 50 to 90 ps at SS on one extraction).
Padding of LVT stages alone would need, on lane 2, five stages (+19.3 /
-16.3 ps) and on lane 1 between three and four, with no margin. The fix
lies in the branch's wire: branches routed, or padded with wire, to the
length that gives the register tree's ratio; not built. The threshold-
voltage knobs of the ECO stage can't bring both corners in, which is why
the item stays open.

What a fix would need, read on the 1140d91 final database (same
extraction at both corners). A clock wire's own delay is the same at SS and
FF there, but its slew is about three times its delay, so a segment must
stay near 20 ps of wire delay to keep the clock slew under 60 ps, and each
segment needs a buffer, which brings 12 to 19 ps at SS and 8 to 11 ps at FF.
A segment then adds about 40 ps at SS and 30 ps at FF, if its driver is
strong enough that the segment's load adds little to the driver's own
delay, which scales like a cell's; these figures are estimates from the
extracted nets of the register tree, not from a trial. From the all-LVT
offsets, two segments bring lanes 0, 2, 3 and 6 within 18 ps at both
corners (lane 2: +4 / -16 ps), and one segment with one LVT stage brings
lanes 1 and 7 within 16 ps. Lanes 4 and 5 stay as they are. Moving the
padded lanes 20 to 54 ps later at FF costs hold on the top's paths into
them, whose worst slack at FF in functional mode is 44.5 (lane 1), 69.7
(lane 2), 59.8 (lane 3), 50.4 (lane 6), 46.4 (lane 7) and 107.4 ps (lane
0), so each keeps 14 ps or more. The segments have not been built; they
need placed buffers and a route of their nets, and a check of the clock
slew on them. The padding chains sit at each lane's clk pin in the north
or south strip (lanes 0 to 3 at y = 278 to 280 um, lanes 6 and 7 at y = 8
um), so the segments would run along the strips.

Clock nets as routed at 1140d91 (``5_3_slew_fix2`` database and its own
extraction, read at each corner as check-final reads it), each driven by an
LVT BUFx16f with one or two loads about 110 um away:

============================  ==============  ==============
net driver                    cell SS / FF    wire SS / FF
============================  ==============  ==============
``clk_lane4_0``               25.2 / 14.1 ps  30.5 / 30.1 ps
``clk_lane5_0``               25.2 / 14.0 ps  25.9 / 25.4 ps
``clk_lane5_2``               34.8 / 20.4 ps  35.9 / 35.3 ps
``clk_lane4_1``               36.3 / 21.1 ps  20.8 / 20.5 ps
``clkbuf_2_2_1_clk_regs``     27.3 / 16.4 ps  47.1 / 46.4 ps
============================  ==============  ==============

The wire part is the same at both corners, as assumed above, but it varies
from 20 to 47 ps between nets of the same span, with the route's layers and
detours. A detour of two LVT BUFx16f (one out about 110 um along the strip,
one back) would add about 110 ps at SS and 88 ps at FF; with two or three
LVT padding stages taken out of the chain it brings every padded lane's
estimate within 14 ps at both corners. Because a net's wire part can
differ by 15 ps from the estimate, the stage would need a second step after
its route that takes out or adds padding stages on the route's own
extraction.

Detour trial (scratch, on the 1140d91 build)
--------------------------------------------

``runs/valongo_pim/lane_clock_trial.tcl`` (the script as run, its paths
made relative) reads the ``5_3_slew_fix2`` database, makes every lane
branch cell LVT, and for each lane more than 20 ps early at either corner
puts a detour of two LVT BUFx16f before the branch's last buffer, one
beside it and one 110 um along the strip, and takes out the number of
padding stages that the estimate above chose. The new cells were legalized
with every other cell locked and the 108 nets of the changed chains and of
the cells beside them routed again (533 router violations after the first
pass, then 29, 14 and 0). Figures on the trial's own extraction, lanes'
clk pins plus insertion against the register mean, SS / FF:

=======  ==============  ==================  ==============  ================
lane     as routed       all LVT             stages removed  after the detour
=======  ==============  ==================  ==============  ================
0        +1.6 / -34.5    -66.6 / -58.8       2 of 7          +45.3 / +33.6
1        +24.8 / -29.9   -51.0 / -56.1       3 of 9          +50.5 / +34.2
2        -5.0 / -53.5    -75.6 / -76.2       2 of 10         +30.7 / +9.9
3        +10.0 / -38.4   -62.3 / -63.4       3 of 9          +7.8 / -0.6
4        -0.1 / +10.7    -18.4 / +3.1        no detour       -18.4 / +3.1
5        +11.6 / +11.2   +0.5 / +7.8         no detour       +0.5 / +7.8
6        -7.5 / -28.6    -70.9 / -53.3       2 of 4          +10.3 / +12.8
7        +1.6 / -19.3    -62.4 / -44.6       3 of 3          -27.2 / -8.9
=======  ==============  ==================  ==============  ================

Each detour added SS and FF delay in the same ratio, 1.30 to 1.37, which is
what brings both corners together, but its size ranged from 92 to 159 ps at
SS with the route it got, against the 110 ps of the estimate. Two of the
six detoured lanes (3 and 6) are within 20 ps at both corners after the one
step; the clk pins' slew is 20 to 26 ps. Setup stayed at +7.6 ps, and hold fell to -16.6 ps, from the
lanes now late at FF (lane 1 moved 64 ps later there, against 44.5 ps of
hold room into it). A second step on the route's own extraction, with
LVT padding stages at 19 / 10.6 ps each, was then run on the trial's
route (``runs/valongo_pim/lane_clock_trial2.tcl``): for each lane the
number of stages to take out or add that gives the smallest worse corner,
the new stages beside the branch's last buffer, 12 nets routed again (3
router violations after the first pass, then 0), and the result read on
its own extraction:

=======  ================  ==============  ================
lane     before the step   stages          after the step
=======  ================  ==============  ================
0        +45.3 / +33.6     3 out           -7.2 / +4.4
1        +50.5 / +34.2     3 out           -5.5 / +3.3
2        +30.7 / +9.9      1 out           +11.1 / -0.8
3        +7.8 / -0.6       none            +7.8 / -0.6
4        -18.4 / +3.1      1 added         +1.1 / +13.9
5        +0.5 / +7.8       none            +0.5 / +7.8
6        +10.3 / +12.8     1 out           -7.5 / +2.8
7        -27.2 / -8.9      1 added         -10.0 / -0.7
=======  ================  ==============  ================

Every lane is within 14 ps of the register mean at both corners (20
allowed), and setup (+7.6 ps at SS) and hold (+1.3 ps, worst of SS and FF
in both modes) are as before the trial. Each step took about 25 minutes,
most of it the detailed router's whole-die passes. On the trial's
database (its netlist written without fill, its own extraction) the
project's checks were run by hand: check-final passes every target (lane
clk pins -10.0 to +11.1 ps at SS and -0.8 to +13.9 ps at FF), and flat
timing passes in all four runs (setup +7.6 ps at SS func, hold +2.2 ps at
FF func and +6.2 ps at FF shift, against -12.3 and -18.2 ps at 1140d91),
since the register mean that sets the inputs' reference no longer sits
early at FF. The two steps are not yet a stage of the flow, and the
sign-off command has not been run on the trial's database.

Next
----

The stations next to the keep-out need leaf groups that do not straddle it,
and their clock wires known before the tree is balanced: either branches of their own like the lanes', placed
along the route that the router will take, or a balance step on global-route
parasitics. Neither has been built yet.

The lanes' clock pins: the detour trial's two steps are the stage
``5_3_lane_clock`` (``flow/valongo_pim/lane_clock.tcl``) after the slew
round; its first run, on the 1140d91 build, brought every lane's clk pin within 13.9 ps of the register mean at both corners (0 router markers, setup +7.6 ps, hold +1.3 ps, no pin over the slew limit, stage time 57 minutes), the same figures as the trial. ``make signoff`` at 3cdf179 ran with it
(``runs/valongo_pim/own_checks_3cdf179.txt``): check-final passes every
target, the lanes' clk pins plus insertion within -10.0 to +11.1 ps of the
register mean at SS and -0.8 to +13.9 ps at FF, flat timing passes all four
runs (hold +2.2 ps at FF func and +6.2 ps at FF shift), and the top's
sign-off run passes with setup +7.6 ps, hold +1.2 ps, port skew 45.4 ps and
clock slew 56.4 ps (``runs/valongo_pim/signoff_3cdf179.txt``).
