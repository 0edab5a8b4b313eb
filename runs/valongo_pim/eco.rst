ECO on the routed top
=====================

The stage swaps threshold voltages, edits the clock and repairs with buffers
on the route's own extraction, then routes again. Its first buffer form,
recorded first, and its threshold-voltage form, which served from 5c7dbe1 to
8836b1b, come before. A second round (delay cells in place), a route
clean-up and a hold trim follow it from f8977f8 and dfde3a9 (the last
section).

Buffer-insertion ECO
--------------------

The first ``flow/valongo_pim/eco.tcl`` repaired hold on the
routed database's own extraction, legalizes the new cells with every other
cell locked, routes again the nets of new cells and of the cells that abut
them, and runs the detailed router. It was tried on the detailed-route
database of ea6b09f (hold -46.7 ps at FF on 1,107 endpoints, the same as the
final stage and the sign-off run found).

======  ==========================================  ==========================================
run     change                                      result
======  ==========================================  ==========================================
1       BUFx2 only, margin 5 ps, default            3,229 buffers, 6,174 nets; the incremental
        congestion passes                           global route was still in its maze passes
                                                    after 15 minutes (stopped)
2       delay cells HB1 to HB4 freed, margin 2 ps,  1,713 cells, 3,423 nets, incremental global
        10 congestion passes with congestion        route in 2 s; detailed route stopped with
        allowed                                     DRT-1231 on the SE pin of an untouched flop
3       nets of abutting cells routed again too     5,728 nets; the same DRT-1231
4       on DRT-1231, nets within 2 um of the pin    the second detailed route passed the pin;
        routed again and the router run again       its first pass left 30,659 violations and
                                                    the second was at 7,955 after 27 minutes
                                                    (stopped to free the machine for the build)
======  ==========================================  ==========================================

The incremental global route was the stall of the earlier attempt: its
maze passes over a design that had needed 28 to 37 congestion passes to
clear. With ten passes and congestion allowed it ends in seconds, and the
detailed router resolves the rest. The detailed router then works over the
whole die, and its first passes cost as much as the original detailed route
(about 30 minutes each on six threads), so the stage is not on the path to
final. Hold repair itself met its target on the extraction (+4.0 ps in
run 1, the delay cells halving the cells needed).

Not done: the detailed route of run 4 to its end, and timing on its
extraction.

Run 5, on the detailed-route database of f8cdc40 (a copy of the sign-off
build, hold -80.4 ps at FF and setup -50.5 ps at SS, both the
same as the sign-off run found): hold repair inserted 1,867 cells, 1,907
cells abut them, and 6,293 nets were routed again; the incremental global
route took 11 s. The detailed router (6 threads) then reported 550,222
violations 20% into its first pass and 1,048,812 at 30% (10 minutes, 28 GB),
where the stage's own detailed route from scratch ends that pass at 28,446.
It was stopped. The cause was not found; a route that starts from the
database's own wires should not be worse than one from nothing.

Threshold-voltage swap ECO
--------------------------

``flow/valongo_pim/eco.tcl`` now changes no wire and no placement: on the
route's own extraction it swaps cells between their LVT and RVT twins, which
share footprint and pins, so that the route, the extraction and the GDS stay
valid. In order:

- lane clocks: each lane's branch buffers and BUFx2 padding, from the end of
  the chain, become RVT (slower) while that lowers the worse of the lane's
  SS and FF offsets;
- hold: cells on a failing hold path (both corners, both modes) become RVT
  where their own setup slack is at least 30 ps, for up to six rounds;
- setup: cells on a failing setup path become LVT where their own hold slack
  in both modes is at least 20 ps, for up to four rounds.

It is on the path to final (5_2_detail_route, 5_3_eco, 5_4_fill, final).
Tried on the same f8cdc40 database as run 5 (9 minutes, 6 threads):

==========================  ====================  ====================
figure                      before                after
==========================  ====================  ====================
setup at SS                 -50.5 ps              +4.2 ps (28 swaps)
hold at FF                  -80.4 ps              -66.3 ps
hold at SS                  -86.7 ps              -76.3 ps
hold TNS at FF              -27,977 ps            -17,498 ps
swaps                                             59 lane clock,
                                                  1,668 hold, 28 setup
==========================  ====================  ====================

Lane clk pins plus insertion against the register mean (SS/FF, ps, 20
allowed): lane 0 -39.8/-43.3 to +22.0/-20.6, lane 1 -33.7/-47.6 to
+26.2/-26.5, lane 2 -54.7/-66.3 to +16.9/-43.0, lane 3 -38.8/-50.3 to
+27.0/-27.3, lane 4 -5.1/+8.0 unchanged, lane 5 -32.2/-21.7 to +6.5/-7.1,
lane 6 -46.4/-38.6 to +10.1/-15.8, lane 7 -51.3/-37.6 to +10.6/-12.8.

What limits it: an RVT twin slows a cell about 2.6 times as much at SS as at
FF, while the early lanes are earlier at FF than at SS, because their
branches hold more cells and less wire than the register tree. So a lane that
is early by more at FF than at SS can't be brought within 20 ps at both by
swaps; lanes 1, 2 and 3 stay outside. Hold swaps gain about 10 ps: the worst
hold paths (lane 1 into drain station 1) already run through RVT gates, and
their cause is the clock gate's leaf across the keep-out, which the tree now
mends (743a893). In the hold rounds the timer once reported setup at
-1,457.9 ps and -1,307.3 ps before it read -38.3 ps in the third round
without any swap back; the stage report at the end, timed afresh, agrees
with the last figures. That intermediate reading was not explained.

Patches lost by the stage's extraction
--------------------------------------

The stage extracted the route in the same session that then wrote its
database. Extraction drops the router's patches from the database it runs
on, so every later stage carried a route without them, and the first
sign-off run of a route through this stage (a97f624's flow) failed routing
and drc on thousands of markers that detailed route had mended (32,781 of
V1.M2.EN.2) and lvs on nine M2 shapes. From 8836b1b the stage has the route
extracted by a separate OpenROAD session that writes only the SPEF, and the
run at b0a9abc passed routing and drc (``runs/valongo_pim/crossing.rst``).
On that route the stage took setup from -56.2 to -0.7 ps at SS and hold from
-82.7 to -54.8 ps at FF.

Clock edits and buffer repair on the extraction (fdfc0f9 to the stage's current form)
-------------------------------------------------------------------------------------

With the route extracted by a session of its own, the buffer form of the
stage was tried again on the b0a9abc routed database (trial E, a scratch
tree, 8 threads): after the swaps, ``repair_design`` (624 slew
violations: 242 cells resized, 335 buffers), setup repair (4 endpoints)
and hold repair with the kit's delay cells (772 endpoints, 280 cells, to
+5.0 ps on the estimate) added 1,105 cells; the nets of 1,349 new, resized
or moved cells and of 1,469 cells beside them (5,001 nets) were routed
again. The incremental global route took 7 s. The detailed router ended its
first pass at 22,696 violations (16 minutes; its own route from scratch
ends that pass at 28,446) and its second at 1,162, where the earlier form
had passed a million 30% into its first pass. The cause of that million is
now read as the patches that the same-session extraction had dropped: with
the extraction apart, the router starts from an intact route. In its third
pass the router stopped with DRT-1231 on the scan input of an untouched
register (``u_wr_skid.wr_data[168]``); the stage's answer (route again the
nets within 2 um and run the router again) restarts the detailed route from
its first pass, and the trial was stopped there to free the machine.

The stage now does, in order, on the route's own extraction:

- the threshold-voltage swaps as before;
- clock edits: a register alone on a leaf whose buffer is fed from the far
  side of the keep-out moves to a chain of BUFx4 beside it, fed from the
  nearest net of the ungated clock on its own side, of the length that puts
  it nearest the register mean (drain station 0's ``out_valid``: 4 BUFx4
  from ``clknet_leaf_8_clk``, 7.5 ps from the mean on the estimate); a leaf
  with a register clock pin over 66 ps at SS gives the half of its sinks
  further from its buffer to a copy of the buffer
  (``clknet_leaf_15_u_merge_fifo.out_clk``, 96.7 ps, 7 of 14 sinks); a
  register more than 40 ps after the mean has its clock path read upwards
  for four buffers, and the first that stands more than 60 um from the
  centre of its loads moves there (``clkbuf_3_5_0_clk_regs``, 111 um south
  of its nine leaves in the north strip, ``clkbuf_3_7_0_clk_regs`` and
  ``clkbuf_3_0_0_clk_regs``). The nets that the edits change are estimated
  from placement and every other net keeps its extraction;
- the edits are legalized and their incremental global route ended, then
  slew, setup (without buffer removal) and hold are repaired in a second
  incremental window, the new cells legalized with every other cell locked;
- every net's wires are taken off and the guides kept, and the detailed
  router routes the die along them.

Each of these orderings answers a stop met on the way (scratch runs on the
b0a9abc database, swaps skipped to reach the edits sooner): with the
edits inside the repair's incremental window, or with buffer removal in
setup repair, setup repair's first move stopped with GRT-0703 (no global
route segment at a pin's position) on the reset path into drain station 0,
which the earlier clock of ``out_valid`` had left 58.7 ps short; with only
the touched nets routed again, the DRT-1231 stop above.

Result of the stage on the b0a9abc route (make signoff at 84d274e): the
swaps as before (64 lane clock, 998 hold, 22 setup); the three clock edits;
``repair_design`` resized 242 cells and inserted 309 buffers, setup repair
took the estimate from -58.7 to -0.4 ps, hold repair inserted 117 cells; 680
cells added in all, 3,663 nets given new guides. The detailed route of the
whole die ended with 0 violations in 39 minutes (12 threads). On the route's
own extraction: setup +7.6 ps at SS, hold -20.4 ps at FF (TNS -299 ps), +16.2
ps at SS, +5.5 ps at FF in shift mode; register clock spread 76.7 ps at SS
and 78.7 ps at FF. The sign-off run at 84d274e agrees (setup +7.6 ps, hold
-20.1 ps at FF on 55 endpoints) and passes clocks: the port registers' clock
arrivals, read from the same extraction, lie within 5.3 to 45.4 ps of the
mean where b0a9abc had 163 at SS and 217 at FF beyond 55.6 ps
(``beat_data`` 77 ps at SS, 87 ps at FF; drain station 0's ``out_valid``
115 ps). The worst hold paths run from ``cmd_data`` into the channel
interface's command registers, whose clock passes through
``clkbuf_3_7_0_clk_regs``, one of the moved buffers: the repair met +5 ps on
the placement estimate of its changed nets, and the route read about 25 ps
worse. 285 slew misses stay at SS; the worst, 0.709 ns at a column 0
crossing repeater's input, is on a net routed 290 um on M2 and M3 from the
band east of the keep-out to the channel beside lane 4, with no row between
where ``repair_design`` could split it.

The second round (``flow/valongo_pim/eco_hold.tcl``, stage
``5_3_eco_hold``, 1b6ecb6) repairs hold and setup again on the new route's
extraction and routes only the nets it touches, and the whole die again if
the router stops with DRT-1231. Run on the 84d274e database (a scratch tree,
the committed script, 12 threads): hold -20.4 ps before, 138 cells added
(+5.0 ps on the estimate), 547 nets routed again; the router's first pass
ended at 895 violations, its second at 38, and in its third it stopped with
DRT-1231 on the scan input of an untouched register
(``u_channel_if.beat_data[497]``). The whole die was then routed again: 28,073
violations after the first pass, and 34 left after 24 passes (shorts and
spacing on M2 and M3, 11 recheck markers). On its own extraction that route
reads setup +2.4 ps at SS and hold +3.2 ps (SS and FF, both modes). With 34
router violations it would fail routing and drc, so the stage was taken off
the path to final again (fill reads the ECO stage's database, as at
84d274e) and stays as ``make valongo_pim-eco-hold`` for the next attempt; no
sign-off run was made of it. The ECO stage's own full route of the same die
had ended at 0; why this one stalls at 34 was not read. Its extraction,
legalization and net selection repeat the ECO stage's code; they move into
one file with the ECO stage's next change, since any change to ``eco.tcl``
runs that stage again (about an hour).

Second round as delay cells in place, route clean-up and hold trim
------------------------------------------------------------------

The 34 markers of the first second-round route lay mostly in the rows under
the north edge (y = 280 to 287 um), where 111 of its 138 new cells went: the
rows there are 75 to 85% full between x = 130 and 340 um, and the rd_data
and cmd_data pins come down from M5 into them. The failing endpoints were
all input ports: 46 ``rd_data`` bits into ``u_channel_if.beat_data`` and 9
``cmd_data`` bits into ``u_channel_if.command``, whose registers are clocked
25 to 45 ps after the register mean at every corner (at FF, ``beat_data``
0.373 to 0.399 ns and ``command`` 0.377 to 0.386 ns against a mean of
0.354 ns in the 84d274e sign-off run). Each of those paths already held
hold buffers from the ECO stage (``cmd_data[17]``: four BUFx2 and the input
buffer ahead of an AO21).

From f8977f8 the round adds and moves no cell: a BUFx2, BUFx3 or BUFx4 on a
hold path under 5 ps becomes the RVT delay cell of the same width (HB2xp67,
HB3xp67, HB4xp67), one at a time from the path's start, until the endpoint
has 5 ps, where the cell's own setup slack is at least 30 ps. The round then
takes every wire off, keeps the guides and routes the whole die again, as
the ECO stage does. On the 84d274e database (``make valongo_pim-eco-hold``,
12 threads): 140 endpoints under 5 ps, 137 swaps, hold -20.4 to +2.1 ps on
the unchanged extraction; the detailed route followed the ECO stage's
(28,393 violations after the first pass against 28,392, then 3,501, 2,398,
71, 9) and ended after 24 passes with 1 marker, in 32 minutes; on its own
extraction setup +7.5 ps and hold +0.2 ps. The marker, Metal Spacing on M5
at (126.67, 113.58) um, was between ``column_0_crossing_net_346347`` and the
keep-out's blockage, where the net runs in the 2 um between lane 5's top
edge and the keep-out; it stayed from the 7th pass to the 24th.

The route clean-up (``flow/valongo_pim/route_clean.tcl``, stage
``5_3_route_clean``) reads the router's last report, takes off the wires of
the nets named in its markers and routes them again, every other wire kept;
if the same nets keep markers, the nets of every cell within 2 um of a
marker go too. Its report reader fails on a marker without a box, on an
unread line and on a missing report (tried on a copy with one ``bbox``
renamed, and on a missing file). On the round's route: one net, 8
violations after the first pass, 1 after the second and 0 after the
fourth, in 21 minutes, without DRT-1231.

The sign-off run at f8977f8 (``runs/valongo_pim/signoff_f8977f8.txt``)
passed 27 checks, routing and drc among them, and left slack open only on
hold at FF: -0.44 ps from ``u_lane0/drain_data[36]`` and -0.31 ps from
``drain_data[26]`` into drain station 0, paths with no buffer between the
lane pin and the register (an AND2 and an AO21). The clean-up's passes had
moved these by about 2 ps from the round's extraction. Flat timing hold went
from -40.9 to -18.8 ps at FF shift and from -35.0 to -12.4 ps at FF func;
flat setup -29.8 ps at SS func (from -25.1).

The hold trim (``flow/valongo_pim/hold_trim.tcl``, stage ``5_3_hold_trim``)
then reads the clean route's own extraction, made in a session of its own,
and makes each LVT cell on a hold path under 3 ps its RVT twin where the
cell's setup slack is at least 30 ps. Twins share footprint and pins, so no
wire changes. The own extraction read hold -0.4 ps, the same as sign-off;
15 cells, among them the two drain station 0 capture registers, took it to
+2.6 ps with setup +7.5 ps. Fill and the final stage follow.

The sign-off run inside ``make signoff`` at dfde3a9
(``runs/valongo_pim/signoff_dfde3a9.txt``) read setup +7.5 ps at SS and hold
+2.6 ps at FF: slack then failed only on the pending hold row, which no
longer covered anything and was removed at ed75fae. Electrical stays open
(288 slew misses at SS). The own checks
(``runs/valongo_pim/own_checks_dfde3a9.txt``) are as at f8977f8: flat
timing hold -11.9 ps at FF func and -18.8 ps at FF shift, now on ``rd_data``
inputs into ``beat_data``, which the top's sign-off passes because its
register mean leaves the lanes' registers out; flat setup -29.8 ps at SS
func into ``u_lane4/staging_enable``; the lanes' clock pins -54.8 to +8.7
ps at FF.

Not done: the round's and the clean-up's code still repeat parts of the ECO
stage's (extraction apart, the DRT-1231 handling); no buffer repair of slew
runs after the ECO stage's, since a buffer there would again need rows under
the north edge (the threshold-voltage trim below swaps drivers only); the flat view's hold on the input ports has no margin of its own in
the round.

From 61be977 the hold trim is the threshold-voltage trim
(``flow/valongo_pim/vt_trim.tcl``, stage ``5_3_vt_trim``). Before the hold
swaps, the driver of each net over the slew limit at SS becomes its LVT
twin, which drives harder, where its own worst hold slack in both modes is
at least 10 ps (clock cells and synchronizers excepted). Hold room is read
for every driver in one mode and then the other before any swap: read per
driver with the mode switched each time, a trial on the dfde3a9 final
database had not ended after 30 minutes. On the dfde3a9 route: 288 pins
over at SS, 252 drivers with an LVT twin, all 252 swapped, 99 pins over
after; the hold swaps then made 16 cells RVT (102 over at the end), with
setup +7.5 ps and hold +2.6 ps as before. The slew report reader fails on
a VIOLATED line that it cannot read (tried on a line with ``n/a`` for the
slew).

``make signoff`` at 61be977 (``runs/valongo_pim/signoff_61be977.txt``,
``runs/valongo_pim/own_checks_61be977.txt``): the top passes 28 checks,
slack among them (setup +7.5 ps, hold +2.6 ps), and electrical stays open
with 102 slew misses at SS (76 at TT, 74 at FF), the worst 0.701 ns at a
column 0 crossing repeater's input; the own checks read as at dfde3a9.

Slew split (stage ``5_3_slew_split``, from 32b731f)
----------------------------------------------------

Cause, read from the 61be977 final database and its DEF: of the 102 pins
over the slew limit at SS, 65 were inputs of column 0 crossing repeaters
and of buffers beside them, on nets from the band east of the keep-out to
the channel between lanes 4 and 5 (or 0 and 1). Their guides run down the
channel east of lane 5, along the south strip (y = 4 to 8 um) and up the
next channel: 210 to 320 um, mostly on M2 and M3, where the crossing plan
had one M6 run over the lane. The others were scan outputs of channel
interface registers whose next register of the chain stands 120 um north
over lane 3 (SDFHx1 driving M7), and one scan enable net from the band to
column 0's station. No driver mends such a wire, and repair buffers along a
Steiner tree that runs over lanes and the keep-out, where no row stands.

The stage (``flow/valongo_pim/slew_split.tcl``, procedures shared in
``flow/valongo_pim/route_lib.tcl``) reads each such net's global-route
guides as a grid of gcells, finds the path from the driver to its farthest
pin over the limit, and puts a repeater of the driver's own buffer type
(BUFx4f where the driver is not a buffer) at the gcell nearest the path's
middle that lies in a row; the sinks beyond it move to the repeater. A
trial on the 61be977 database, stopped after the incremental global route
and timed on global-route parasitics, placed 81 repeaters (largest
legalization move 2.8 um, most of them in the south strip at x = 97 to
168 um) and left no pin over the limit. The route readers in
``route_lib.tcl`` were seen to fail on an unread slew line (``n/a`` for the
slew), on a marker report with a misspelt ``bbox`` line and on a missing
report (run with ``tclsh`` on those inputs).

First form (32b731f), stopped. The nets of the repeaters and of the cells
beside them (336) were routed again, every other wire staying. The router
went from 5,134 violations after its first pass to 146 after the second
and then stopped with DRT-1231 on ``u_channel_if.beat_data[90]/D``, an
untouched net beside a marker that it had ripped up; the retry routed the
whole die (28,622 violations after the first pass) and stayed at 146 or
147 from the 4th pass to the 24th. Nearly all markers were
Lef58CutSpacingTable on V6: the incremental global route had given the
long new nets M7 runs one gcell (0.57 um) wide beside a supply strap of M7
(for ``net2396``, x = 166.18 um against the VDD strap at 166.97 um), and
at each M8 strap that crosses it, every 8 um, the strap's M7-M8 via array
left no track, so the router hopped down to M6 and up, two V6 cuts 0.19 to
0.32 um apart. The run was stopped 105 minutes into the stage, in the clean-up's
second attempt, which had started a whole-die route again.

Second form (7d914eb): the M6 and M7 guides of the nets routed again are
widened by two gcells each side (454 guides), and every wire is taken off
and the whole die routed along its guides, as the ECO stage and its second
round do. The route went from 28,740 violations after the first pass to
3,509 after the second and to 1 marker, the same kind as after the second
ECO round: ``column_0_crossing_net_346347``, which runs in the 2 um
between lane 5's top edge and the keep-out, against the keep-out's
blockage at its south-east corner, now on M7 at (126.34, 113.58) um. Three
clean-ups that routed that net again along new guides left 2, 3 and 4
markers at the same place (the guides pass the same corner; the second
ECO round's clean-up had cleared it on M5). Stage time 112 minutes at 12
threads. On its own extraction: setup +7.7 ps at SS (+7.5 before), hold
+1.5 ps (+2.6 before), 37 pins over the slew limit at SS (102 before).
The 37 are other pins than the 102: the whole-die route moved other nets,
among them merge FIFO and channel interface scan outputs
(``u_merge_fifo.out_data[25]/QN``, ``u_channel_if.beat_data[12]/QN``) and one
column 0 crossing input (``column_0_crossing_137138/A``); the threshold-
voltage trim's LVT swaps ran before the split, not after it.

``make signoff`` at 7d914eb (``runs/valongo_pim/signoff_7d914eb.txt``,
``runs/valongo_pim/own_checks_7d914eb.txt``): the lane SIGNOFF PASS; the top
passes 27 checks, slack among them (setup +7.7 ps at SS, hold +1.6 ps at
FF), clocks (port skew 45.3 ps, clock slew 56.4 ps), drc and ir (1.248%),
and is SIGNOFF OPEN on electrical (37 slew misses at SS, the worst
0.381 ns at ``_30466_/A``; 5 at TT, 3 at FF) and routing (the one marker
at the keep-out corner). Own checks: scan shift, IR split and bus stages
pass; flat timing setup -29.3 ps at SS func, hold -12.2 ps at FF func and
-18.2 ps at FF shift; lane clock pins -7.6 to +24.9 ps at SS and -53.5 to
+11.1 ps at FF.

A fault seen in the first form's clean-up: after the stage's first
incremental global route with ``-congestion_report_file``, the later
incremental routes (which name no report) wrote their congestion reports
into the working folder under garbled file names, and the named report was
not left in ``build/valongo_pim/reports``. The stray files were removed;
the clean-up's calls do not yet name a report of their own.

The 37 pins, read on the 7d914eb final database with its SPEF: 28 are
driven by RVT cells (18 INVx1 outputs and their loads, 5 BUFx12f, one
BUFx16f, one BUFx8, 3 SDFHx1), 0.1 to 23 ps over, the kind that the trim's
LVT swaps mended before; 9 by LVT cells (8 pins of SDFHx1 scan outputs
driving long wires, and the input of ``column_0_crossing_137138``), which
need a split.

Next (as planned at 7d914eb): run the split before the threshold-voltage
trim, so that the trim's slew swaps and its hold step read the final route;
give the corner net's guides a path clear of the keep-out's blockage before
the route. The slew fix below does both after the split instead, so that
the split's two-hour route is not run again.

Slew fix (stages ``5_3_slew_fix`` and ``5_3_slew_fix2``, from e959976)
----------------------------------------------------------------------

``flow/valongo_pim/slew_fix.tcl`` reads the split's route on its own
extraction and, in order: makes the drivers of pins over the slew limit at
SS or FF LVT twins where their hold room in both modes is at least 10 ps;
makes the cells on paths into a lane's input pins under 60 ps of setup slack
at SS LVT twins under the same rule (flat timing at 7d914eb read the path
from column 3's command register into ``u_lane4/op_code[0]`` at -29.3 ps,
where the top's view with the lane's Liberty read +11.5 ps, 41 ps better);
gives an LVT scan flop still driving a pin over the limit the next SDFH size
that brings its net under it; puts a repeater at the middle of the own
guide path of each net still over (as the split does); and routes again the
nets of the split's last router markers. New and resized cells are
legalized with every other cell locked, and only the nets of new, resized
and moved cells, of their neighbours and of the marker nets lose their
wires; the detailed router routes those. Procedures shared with later
stages are in ``flow/valongo_pim/trim_lib.tcl``.

A trial of the first three steps on the 7d914eb final database and SPEF
(the same code, the route left out): 26 LVT swaps and 3 SDFHx2 left 5 pins
over at SS, all column 0 crossing inputs (``column_0_crossing_137138/A``
41 ps over with a BUFx16f driver, so the wire's own slew), and 3 at FF.

First run (stopped in its clean-up): the marker net
(``column_0_crossing_net_346347``) taken off and routed again with the
keep-out grown by half a gcell for the global router only. The route went
from 745 violations after its first pass to 17, 3, 2, 2 and then 1 for
the remaining passes: the same Metal Spacing marker on M7, 0.06 um further east
(126.40, 113.58 um). The keep-out cuts the gcell row at its south edge
(y = 113.43 to 114.0 um against the edge at 113.64 um), and the router used
the 0.21 um of that row outside the keep-out for an M6 run and an M7 jog
whose end came within spacing of the blockage. Run stopped after 43
minutes; each clean-up would route the same net through the same row.

Second run (e959976): a band half a gcell deep (0.285 um) along the
keep-out's south edge, the edge nearest the markers, is an obstruction on M5
to M7 for the global and the detailed router, and comes off before the
database is written; the 50 nets whose guides on those layers pass the band
are routed again with the marker net. Log: 26 LVT swaps for slew (37 to 13
pins over), 25 LVT swaps on the 5 lane input paths under 60 ps (worst
7.7 ps; none under 60 ps after), 3 SDFHx2 (``u_merge_fifo.out_data[25]``,
``u_channel_if.beat_data[12]`` and ``[459]``), 5 repeaters, 8 cells
legalized (largest move 4.3 um), 138 nets routed again; the router went
from 1,292 violations after its first pass to 10, 7, 1, 1 and 0. Stage time
29 minutes at 12 threads. On its own extraction: setup +7.7 ps at SS, hold
+1.3 ps, and 4 pins over; 2 more LVT swaps left 2 (``_48211_/A`` 5.5 ps
over, driven by the LVT scan output of ``u_channel_if.beat_data[21]``
through 120 um to the next SI, and ``column_0_crossing_140141/A`` 3.1 ps
over), new misses on nets that the route moved.

``flow/valongo_pim/slew_round.tcl`` (stage ``5_3_slew_fix2``) runs the
swaps, sizes and repeaters again on the fix's route, with the south band
closed again for its route, and the hold trim. Log: no RVT driver left;
``u_channel_if.beat_data[21]`` to SDFHx2; one repeater on the crossing
input's net; 2 cells legalized (largest move 7.7 um), 47 nets routed again;
the router went from 185 violations after its first pass to 19, 13, 1, 1
and 0. Stage time 27 minutes. On its own extraction: setup +7.7 ps at SS,
hold +1.3 ps (worst of SS and FF in both modes), no pin over the slew limit
at SS or FF; the hold trim found 7 paths under 3 ps and no cell on them
with an RVT twin and 30 ps of setup room.

``make signoff`` at 1140d91 (``runs/valongo_pim/signoff_1140d91.txt``,
``runs/valongo_pim/own_checks_1140d91.txt``): the lane SIGNOFF PASS (28
checks) and the top SIGNOFF PASS (29 checks): slack (setup +7.7 ps at SS,
hold +1.3 ps at FF), clocks (port skew 45.4 ps, clock slew 56.4 ps),
electrical (no pin over a limit at SS, TT or FF), routing (0 router
markers), drc, lvs and ir (1.248%). Own checks: scan shift, IR split, bus
stages and flat timing's setup pass (+7.7 ps at SS func, from -29.3 ps at
7d914eb); flat timing's hold fails at FF (-12.3 ps func, -18.2 ps shift)
and check-final on the lanes' clock pins (-53.5 to +11.2 ps at FF), both
from the lanes' branches being early at FF (``runs/valongo_pim/clock.rst``,
Lane clock pins across corners); the bus report still fails on 23 crossing
wires inside a lane's M5 obstruction
(``runs/valongo_pim/bus_report_1140d91.txt``).
