Column 0 crossing and the keep-out halo
=======================================

Column 0's stations sit in the band west of the TSV keep-out, and every
other station east of it. The keep-out blocks M1 to M7 over 40 x 60 um of the
64 um band, so about 660 wires of the broadcast, command and drain buses
must pass it over lanes 1 and 5 (M6 and M7 only) or through the two 2 um
slivers of band between it and the lane rows.

Reading of the 5b2a5a4 database
-------------------------------

Sign-off at 5b2a5a4 (``signoff_5b2a5a4.txt``) failed setup by -885 ps at SS
from ``u_root_station.out_data[420]`` into column 0's station, with a
2.86 ns slew at ``wire2902/A``. The routed DEF of that build shows why:

* ``wire2902`` is a BUFx12f that repair placed at (101.6, 174.2) um, in the
  north sliver. Its input net ``net2903`` (three pins: ``wire2903``, column
  1's station register and ``wire2902``) was routed down the channel
  between columns 0 and 1 to the south strip at y = 5 um, east along that
  strip to x = 172 um, up to the band, and also up to the north strip at
  y = 282 um: about 700 um of wire for pins less than 100 um apart.
* A count of the cells whose outline lies in the keep-out's x range inside
  the band (the two slivers): 249 at 5b2a5a4 (216 BUFx12f, 22 BUFx16f, 11
  others) and 247 at ea6b09f (217 BUFx12f, 20 BUFx16f, 10 others). Repair
  buffers the crossing nets on their straight line, which runs over the
  keep-out, and legalization then puts the buffers in the nearest rows,
  which are the slivers. Each of those repeaters pulls its wires into 2 um
  of routing.
* ea6b09f had the same repeaters in the slivers and met setup (+6.4 ps).
  5b2a5a4 added the supply grid of issue 10 section 1 (M7 every 5.4 um a
  net, a wider M6 pair over each lane), which took enough M6 and M7 tracks
  that the router resolved the sliver congestion by detours.
* The worst static drop (1.763% VDD at clock buffer ``clkbuf_leaf_8_clk``,
  x = 92.4 um) sat against the keep-out's west edge, where the M1 to M7
  supply ends, and a leaf net from a buffer there clocked registers on both
  sides of the keep-out (``clock.rst``).

Changes (flow scripts after 5b2a5a4)
------------------------------------

* ``floorplan.tcl``: the rows are cut at a halo of 2.16 um east and west of
  the keep-out, and over the slivers, so no cell stands in them.
* ``global_place.tcl``: the crossing is planned. Every signal net of at most
  24 pins with its driver on one side of the keep-out and loads on the other
  (lanes 0 and 4's bus pins included, which the earlier rule missed) gets two
  BUFx6f repeaters at the same height within 48 um of the band: one in the
  channel between columns 1 and 2 and one in the channel between columns 0
  and 1. They are joined by one straight M6 run over lane 1 (north) or lane 5
  (south), clear of lane 1's and lane 5's pin windows, which start at the
  halo. A net whose west end is a lane 0 pin goes north, lane 4 south; the
  station nets alternate.
* ``cts.tcl``: a register in the band on the far side of the keep-out from
  its leaf buffer moves to the nearest leaf of the same clock net on its own
  side.
* ``check_final.tcl``: the tree builder's dummy loads (CKINVDC clock
  inverters) count as clock cells in the channels.
* ``global_route.tcl``: hold margin 40 ps (from 5), since 5 ps on placement
  estimates left -46.7 ps at FF after extraction at ea6b09f.

Runs
----

Variants were run side by side from the floorplan to global route, six
threads each, all with the halo and the leaf rule:

* A: two repeaters a net, one in each channel beside lane 1 (or 5) at the
  same height within 48 um of the band, joined by one M6 run. Global route
  was still removing overflow after 39 of its 60 extra passes (48 minutes)
  and was stopped. The column 1 to 2 channel then holds 343 repeaters
  within 48 um of the band beside lane 1's and lane 2's pin traffic, and
  every crossing net climbs it as well.
* B: one repeater a net in the column 0 to 1 channel, spread over the whole
  lane row's height, as before, but now also for the nets to lanes 0 and 4
  (664 crossings, 343 north and 321 south). Global route: overflow 0 after
  22 extra passes (5b2a5a4: 28). Repair on global-route wires then
  inserted 704 buffers on 570 nets for slew (8 capacitance misses) and
  18,044 + 512 hold buffers at the 40 ps margin: 15,190 endpoints were
  under it on placement estimates.
  The incremental global route after that repair had not ended after 70
  minutes and was stopped.
* B2: B with a hold margin of 15 ps, from B's clock-tree database: 2,199
  hold buffers, and the incremental global route ended in 3 minutes with no
  overflow. On global-route parasitics: setup -63.2 ps at SS (TNS -666 ps),
  hold -119.7 ps at FF, register clock spread 193 ps at SS (5b2a5a4 at the
  same stage: -917 ps, -525 ps, 560 ps; 124ca2e: 179 ps). B2 is the
  committed flow (f8cdc40) and went on to detailed route inside
  ``make signoff``.

After the tree, before routing (B and B2 alike): register clock spread
46.3 ps at SS, setup +0.8 ps, hold +9.0 ps at FF on placement estimates,
one register moved off leaf ``clknet_leaf_63_clk_regs``.

Before these, a first version of A put its second repeater in the band just
east of the halo, under lane 1's pin window; it was stopped before the tree
when that was seen. Two false starts in the tree stage were stopped after
it and not judged:

* The first version of the leaf rule moved any sink to the nearest leaf of
  any clock net. It moved two clock gates' clock pins from the tree of
  ``clk`` to leaves of ``clk_regs``, which put 512 registers each about
  110 ps late: the register clock spread over 162 ps at SS after the tree,
  against 48 ps at 5b2a5a4. The rule now moves only registers, and only to a
  leaf of the same clock net (one register moved, spread 46.7 ps).
* That run had also dropped the builder's dummy loads
  (``-dont_use_dummy_load``). The tree then had 917 clock cells for about
  1,500; since the spread came from the leaf rule, whether the tree needs
  its dummy loads was not settled, and they were kept.

Routed and signed off (make signoff at f8cdc40)
-----------------------------------------------

B2 went on to detailed route (0 markers after 5 optimization passes, 72
minutes at 12 threads) and to sign-off (``signoff_f8cdc40.txt``):

====================================  ================  ================  ================
figure                                ea6b09f           5b2a5a4           f8cdc40
====================================  ================  ================  ================
setup, SS                             +6.4 ps           -885 ps           -50.5 ps
hold, FF                              -46.7 ps          -462 ps           -80.4 ps
slew misses, SS (worst)               641 (1.29 ns)     894 (2.86 ns)     864 (0.82 ns)
port skew, SS                         107 ps            480 ps            120 ps
clock slew, TT                        97 ps             1,177 ps          110 ps
static drop VDD / VSS                 9.83 / 8.10%      1.76 / 1.53%      1.235 / 1.285%
detailed route markers                0                 2                 0
====================================  ================  ================  ================

The IR drop now passes: its worst point is lane 7 on VDD and a clock buffer
at the band's south edge on VSS, away from the keep-out. What is left:

* Worst setup path: column station 3's command register ``out_row[1]`` to
  ``u_lane0/op_row[1]``. Synthesis merged the column stations' command
  registers, so one register in column 3 drives lane 0 across the keep-out
  (``doc/bus_plan.rst``, Command bus).
* Worst hold path at FF: ``u_lane1/drain_data[87]`` into drain station 1.
  Its clock gate ``g_drain[1].u_drain_station.u_data_gate`` (x = 148 um) is
  on leaf ``clknet_leaf_8_clk``, whose buffer stands at x = 89.7 um west of
  the keep-out together with drain station 0's gate: the leaf rule moves
  registers only, so the gate's clock arrives 127 ps after that buffer at
  FF. The next step is to apply the rule to clock gates too, on leaves of the
  same clock net.
* The bus report (``make valongo_pim-bus-report``) on this database fails:
  21 crossing wires end 56 nm inside lane 1's M5 obstruction near its pin
  window (x = 157 to 158 um); sign-off's drc passed on the same GDS.

Clock gates and command registers (743a893): stopped at global route
---------------------------------------------------------------------

Two fixes from the f8cdc40 sign-off run: synthesis keeps one command
register per broadcast station (``flow/valongo_pim/synth_keep.tcl``, 45
registers, count asserted), and the tree's leaf rule moves clock gates as
well as registers to a leaf of the same clock net on their own side of the
keep-out. The tree stage found the two leaves that had crossed at f8cdc40
(``clknet_leaf_0_clk`` and ``clknet_leaf_8_clk``, one far sink each) and
moved both gates; its gate balance then put 2 to 4 BUFx2 stages ahead of the
moved gates (drain station 1's registers were 64.5 ps ahead of the mean on
placement wires).

=====================================  ================  ================
figure (SS unless marked)              f8cdc40           743a893
=====================================  ================  ================
register clock spread, tree            47.8 ps           101.1 ps
setup / hold FF, after tree repair     +0.8 / +8.7 ps    +4.2 / +7.5 ps
hold buffers after tree repair         4,728             5,513
global route passes to no overflow     22                18
setup, global route                    -63.2 ps          -1,546.8 ps
hold FF, global route                  -119.7 ps         -138.8 ps
register clock spread, global route    193 ps            305 ps
nets routed round a detour             18 (440 um max)   125 (994 um max)
=====================================  ================  ================

A detour here is a net whose guides run more than twice its pins' half
perimeter plus 100 um; the global-route stage now counts them. The worst
setup path runs from the root station through ``wire2855`` (x = 173 um, in
the band east of the keep-out) to ``wire2854`` (x = 86 um, y = 193 um, in the
channel between columns 0 and 1) and on to a column 0 crossing repeater: the
net between the two buffers goes west along the band's north edge to the
die's west strip, up it, east along the north strip and back, 994 um for
137 um of pins (2.13 ns at SS). Of the 40 longest detours, 36 have the same
shape: a BUFx12f or BUFx16f that repair put in the channel at x = 85 to 86 um
beside a crossing repeater, fed from the band east of the keep-out together
with a column station 1 register. The buffers of the worst paths were already
in the database after the tree's repair, before global route. Each makes a
crossing of the
keep-out that the crossing plan did not place, over lanes 1 and 5 where only
M6 and M7 are free.

The first route alone, before repair, had 290 detours (the longest 675 um,
for a net of 155 um); repair and the route after it left 125, the longest of
them made by that second route. With ten congestion passes and overflow
allowed in the route after repair, global route gave the same 125 detours
and the same timing, so that setting was not kept. The run was not routed
further.

Two trials after it, judged at global route (scratch trees, not committed)
--------------------------------------------------------------------------

============================  ==========================  ==========================
figure (SS unless marked)     S: no register keep         X: buffers over lanes
                                                          moved to their drivers
============================  ==========================  ==========================
register clock spread, tree   47.0 ps                     95.4 ps
after tree repair             +0.8 / +9.0 ps FF           +3.2 / -13.8 ps FF
global route, first pass      no overflow, 20 passes      no overflow, 15 passes
global route after repair     stopped: GRT-0228           111 detours (559 um max),
                              (edge usage 65535 against   setup -524.9 ps, hold FF
                              330) in the route after     -321.6 ps, clock spread
                              repair                      426 ps
============================  ==========================  ==========================

S is 61dd114 with the synthesis keep taken out (the f8cdc40 flow with the
clock gate leaf rule). Its tree came out as f8cdc40's did (spread 47 ps, and
the leaf rule moved both clock gates and one register), which points at the
kept registers' placement for the 101 ps spread of 743a893; the global route
after repair then stopped in the router with GRT-0228, an edge usage of
65535, the same kind of fault that the slew margins once gave (GRT-0229,
``flow/valongo_pim/global_route.tcl``).

X is 61dd114 with placement repair's buffers that stand over a lane moved to
their drivers before legalization (1,616 of 3,146). Detours fell from 125 to
111 and the longest from 994 to 559 um, but a buffer chain then sat at its
first driver and left weak cells driving the long wire: the worst setup path
has an INVx1 in drain station 0 with 1,042 ps into the merge FIFO, and the
register clock spread rose to 426 ps. Neither was routed further.

A third trial, S2, is S with the clock tree's non-default rules taken off
its 62 clock nets before global route (the sign-off command's closing notes
report a router fault of this kind, GRT-0183, that went away so). Its global
route ends: no overflow after 21
passes, 30 detours (439 um at most; f8cdc40 had 18 of 440 um), setup
-173.2 ps at SS, hold -76.3 ps at FF and -22.7 ps at SS, register clock
spread 150.7 ps (f8cdc40 at this stage: -63.2 ps, -119.7 ps, -117.1 ps and
193 ps). Its worst setup path starts at drain station 0's ``out_valid``
(west of the keep-out), whose leaf buffer ``clkbuf_leaf_63_clk_regs`` is the
one the leaf rule moved a register onto (178 ps of wire into it at SS),
crosses the keep-out through a crossing repeater and a 308 ps repair
buffer, and ends at the merge FIFO's clock gates. It was not routed further;
of the configurations tried since f8cdc40 it is the nearest to routable.

S2 routed (scratch tree, 61dd114 flow with the two changes)
------------------------------------------------------------

S2's global-route database was taken on through the flow's detailed route,
ECO, fill and final stages in its scratch tree. The detailed route ended with
0 violations in 40 minutes on 12 threads (f8cdc40's took 72). The ECO
stage's swaps (70 on the lane clock branches, 1,704 for hold, 38 for setup)
took setup from -189.8 to -107.4 ps at SS and hold from -67.1 to -53.6 ps
at FF; the final stage reads setup -107.4 ps (TNS -683.2 ps), hold
-53.6 ps at FF and -16.9 ps at SS, register clock mean 573.0 ps and spread
143.3 ps at SS on the route's extraction.

The worst setup path is the one read at global route: drain station 0's
``out_valid`` on ``clkbuf_leaf_63_clk_regs`` (162.2 ps in that leaf buffer
and its wire at SS, the register moved there by the leaf rule), a column 0
crossing repeater and a 293.3 ps ``BUFx12f`` repair buffer, into the merge
FIFO's clock gate enables. The worst hold path at FF runs from drain station
3 into merge FIFO entry 5, whose clock comes through ``clkbuf_1_1_0_clk``
and ``clkbuf_leaf_3_clk`` (89.8 ps at FF on that one net): the long,
unbuffered net of the gate tree described in ``runs/valongo_pim/clock.rst``.
No sign-off run was made of this database.

Trial T: S2 with a leaf copy for the far sinks (the committed flow)
-------------------------------------------------------------------

T is S2 with the clock tree's leaf rule changed: a register or clock gate
whose leaf buffer stands on the other side of the keep-out no longer moves
to the nearest other leaf of its clock net, but gets a copy of its own leaf
buffer, fed by the same parent net and placed at the centre of the sinks it
takes (``flow/valongo_pim/cts.tcl``). At the tree three leaves were split,
each for one sink (``clkbuf_split_0`` to ``_2`` at x = 139 to 149 um), and
the register spread was 47.3 ps at SS, hold +9.0 ps at FF after tree repair
with 5,168 hold buffers.

Global route (32 minutes): no overflow after 20 passes, 10 detours (the
longest a column 0 crossing net, 367 um for 116 um of pins; S2 had 30),
setup -26.6 ps at SS (TNS -46.1 ps; S2 -173.2 ps), hold -75.8 ps at FF
(TNS -904.1 ps) and -9.8 ps at SS, register clock spread 162.7 ps at SS on
the global-route estimate. The worst setup path is now a port-to-port path
(``cmd_data[0]`` to ``cmd_ready``) counted from the dispatch FIFO's
register clock, which the long gate-tree net ``clkbuf_1_1_0_clk`` makes
late. The synthesis keep is out and the clock non-default rules come off at
global route (committed at 4c25b4e), and T was taken on to detailed route.

T routed (scratch tree): detailed route with 0 violations (50 minutes on
12 threads beside three global-route trials). The ECO stage took setup
from -66.3 to +0.2 ps at SS and hold from -114.5 to -86.6 ps at FF (1,084
hold swaps, 23 setup swaps, 70 on the lane clock branches); the final stage
reads setup +0.2 ps, hold -86.6 ps at FF (TNS -6,200.8 ps) and -34.5 ps at
SS, register clock spread 177.4 ps at SS. Both worst hold paths end at a
drain station's ``out_valid`` register launched from a lane's
``drain_valid``: the copy made for drain station 1's (``clkbuf_split_2``)
was fed from its own leaf's parent, ``clknet_3_3_0_clk_regs``, whose
buffer stands at x = 235 um, so the copy's input wire crosses the keep-out
(141.1 ps at FF at global route); and drain station 0's register, left
alone on ``clknet_leaf_63_clk_regs`` at x = 89.7 um, is fed by the same
parent across the keep-out (169.7 ps at FF in that buffer and wire on the
route's extraction). No sign-off run was made of this database.

Trial T2: the copy fed from a leaf on its own side
--------------------------------------------------

T2 feeds each copy from the parent net of the nearest leaf of the same
clock net on the sinks' side of the keep-out (``clkbuf_split_2`` from
``clknet_3_1_0_clk_regs``, the two clock-gate copies from
``clknet_1_0_0_clk``). Tree: spread 51.9 ps at SS, hold +9.0 ps at FF after
tree repair with 4,706 hold buffers. Global route: no overflow, 22 detours
(the longest 494 um for 132 um of pins), setup -10.5 ps at SS (TNS
-19.5 ps), hold -46.1 ps at FF (T: -75.8 ps) and -25.3 ps at SS, register
clock spread 138.4 ps at SS (T: 162.7 ps). T2 is the committed flow and was
taken on to detailed route. Drain station 0's ``out_valid`` still hangs
alone on ``clknet_leaf_63_clk_regs`` west of the keep-out, fed from
x = 235 um.

T2 routed and signed off at b0a9abc
-----------------------------------

T2's route is the committed flow's (a97f624), and ``make signoff`` ran on it
at b0a9abc (``runs/valongo_pim/signoff_b0a9abc.txt``,
``runs/valongo_pim/own_checks_b0a9abc.txt``). Detailed route: 0 violations
in 46 minutes on 12 threads. ECO (8836b1b's stage): setup -56.2 to -0.7 ps
at SS, hold -82.7 to -54.8 ps at FF, 998 hold swaps, 22 setup swaps and 64
on the lane clock branches; register clock spread 148.9 ps at SS on the
route's extraction.

The first sign-off run of this route (flow of a97f624, extraction inside the
ECO session) failed routing (17 of 22 items: 491 corner-spacing markers on
M2, 3,709 on M3 and more) and drc (32,781 of V1.M2.EN.2, 2,933 of M3.S.6),
and lvs on nine M2 shapes of the database missing from the GDS, with the
tool's note "no wire has a patch: extract_parasitics drops them, so write
the database and the DEF before it". The ECO session extracted and then
wrote its database, which fill and final carried on; f8cdc40 had no ECO
stage and passed routing. From 8836b1b a session of its own extracts for
the ECO, and in the run at b0a9abc routing (6 of 6) and drc (3 of 3) pass.
The pending row that the first run's nine M2 shapes had been given then
covered nothing, which is lvs's only failure in that run; the shapes were
the lost patches, and the row was removed.

The run's top sign-off: 25 checks pass; slack, clocks and electrical are
open on their pending rows: setup -0.7 ps at SS on one output path
(``cmd_data[2]`` to ``cmd_ready``), hold -54.8 ps at FF (493 endpoints, the
worst into drain station 0's ``out_valid``, alone on a leaf fed across the
keep-out), port skew 114.8 ps at the same register, clock slew 92.6 ps at
TT at three merge FIFO registers, 975 slew misses at SS (the worst 0.71 ns
at a crossing repeater's input). Own checks: scan shift, bus stages and the
IR split pass; check-final fails on the lanes' clock pins (-4.2 to +27.1 ps
at SS, -52.5 to +10.8 ps at FF); flat timing reads setup -20.9 ps at SS and
hold -68.3 ps at FF. The bus report on this database fails on 23 crossing
wires inside a lane's M5 obstruction (``runs/valongo_pim/bus_report_b0a9abc.txt``).
