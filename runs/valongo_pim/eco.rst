ECO on the routed top
=====================

The stage is now a threshold-voltage swap ECO (see the last section). Its
first form, recorded first, inserted cells and routed again.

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
