Release run at 8145bfb
======================

``make signoff`` (SIGNOFF_CORES=12) ran from a clean clone of 8145bfb with
an empty build folder. A script compared each finished stage file with the
3cdf179 build's.

The lane came out byte for byte the same at every stage, from synthesis to
the final database and netlist (the SPEFs differ only in their date line).
Its sign-off run passed (SIGNOFF PASS, 27 checks). The lock check was not
applicable there, because the clone had no lock folder beside it.

The top was the same through the clock tree (``4_1_cts``) and differed
from the tree repair on. The two logs differ in one line, the detailed
placer's wire length after its mirroring pass::

   [INFO DPL-0022] HPWL after           809148.4 u     (release run)
   [INFO DPL-0022] HPWL after           809148.0 u     (3cdf179 build)

Four more runs of the same stage on the 3cdf179 build's tree database gave
809148.2, 809147.9, and with one thread for the placer 809147.5 and
809147.7 um, each a different database. The stage is not repeatable run to
run, whatever the thread count, so no stage after it repeats the build's
result either. The line comes from the stage's ``optimize_mirroring`` pass:
two runs of the stage without it gave the same database byte for byte.

On the release run's placement the global route stage then stopped inside
its repair, in the router's incremental window::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (349, 14) usage=65535 limit=3300
   Error: global_route.tcl, 69 GRT-0228

The first route before the repair had ended with no overflow. The run
ended with MAKE SIGNOFF FAIL at the top's build, 51 minutes in.

A full route after the repair, in place of the incremental window, was
tried on the release run's database (a scratch session): it ended with no
overflow, but sent 126 nets round detours (1,021 um for 157 um of pins) and
left setup at -1,782.4 ps at SS, against 22 detours and -10.5 ps on the
3cdf179 build's incremental route. It is not a way round the fault.

On the same database the fault repeats at the same edge, so the route and
its repair are repeatable and only the tree repair's placement is not. Two
more scratch sessions tried to get past it:

* the repair with the fault caught: it is raised in ``repair_timing
  -setup`` at edge (349, 14) again, and the session then crashed;
* the design repair in a window of its own, then the timing repair in a
  second window: the first window ended, the second stopped with the same
  fault at the same edge.

A top built in a scratch folder with the lane slew limit of the flat slew
record stopped with GRT-0228 too, at edge (361, 240), when its window
ended. The global route stage has no way round the fault yet, so a clean
rebuild of the top reaches detailed routing only when its placement happens
not to meet it, as the 3cdf179 build's did.

The same scratch top, built again with the tree repair's mirroring pass
left out (the flow from f2cb81c), passed the point where the fault had
stopped it: its first route ended with no overflow, and the repair inside
the window buffered 746 nets (1,142 buffers) for slew, twice the release
run's 485, and added 2,237 hold buffers. Its first route took 36.9
minutes against 13.2 on the 3cdf179 build, whose whole stage took about 43.
The router's incremental update when the window ended had not finished
after more than 55 minutes, and had not been seen to end when this record
was written.

Global route trials at 0f9b66a
------------------------------

Four sessions of the global route stage ran side by side on the scratch
top's tree database (the flow of 0f9b66a, with the lane slew limit and
without the mirroring pass). A clean clone of 0f9b66a, started at the same
time, rebuilt that database byte for byte. Each trial carried the stage's
own script with a time stamp after each step, and kept every buffer in
the setup repair (``-skip_buffer_removal``); they differed in the hold
margin, in the options of the window's end and in one or two windows:

=====  ===========  ==================================  =========  ======================================
Trial  Hold margin  Window end                          Windows    Result
=====  ===========  ==================================  =========  ======================================
A      15 ps        allow congestion, 10 passes         one        not ended after 39 minutes
B      5 ps         allow congestion, 10 passes         one        ended in 10.5 minutes (see below)
C      15 ps        as the stage (no options)           one        not ended after 38 minutes
D      15 ps        allow congestion, 10 passes         two        first (slew repair only) ended in
                                                                   11.4 minutes, second not ended
                                                                   after 27 minutes
=====  ===========  ==================================  =========  ======================================

Trials A, C and D were stopped at those points.

In all four the first route took 35.5 minutes after 7 of pin access and
ended with no overflow after 37 congestion passes (22 in the 3cdf179
build, 13.2 minutes). On its wires the design repair found 828 slew
misses (704 in the 3cdf179 build) and inserted 1,354 buffers in 828 nets
(643 in 547), in 15 minutes. The setup repair took 23 endpoints from
-244.2 ps to +0.4 ps without a fault. With the 15 ps margin the hold repair
found 2,179 endpoints and inserted 2,196 buffers, though the worst hold
slack before it was +3.2 ps: every one was inside the margin, none
failing. With 5 ps it inserted 2.

Trial B, the only one whose window ended, left no overflow and 22 detours
(the longest 673 um for 135 um of pins), but its timing on the new wires
was far from the 3cdf179 build's at the same stage: setup -427.2 ps at
SS (root station to the column 0 station round the keep-out, against
-10.5 ps), hold -97.4 ps at FF (against -46.1 ps), and slews up to
1,709 ps on rerouted wires. A stack sample of trial B during the window's
end showed the router in its maze routing (``FastRouteCore::run``, called
from ``updateDirtyRoutes``): the incremental update reroutes the nets of
the new buffers and of every cell that legalization moved, and it does so
where the first route was already at its fullest.

Where: a wire-density estimate from the pins of each net (RUDY, 10 um
bins; ``rudy_pins.tcl`` and ``rudy_map.py`` beside this record) puts the hottest bins of both tree databases in the die's middle
band at y = 130 to 150 um, under lane columns 1 to 3, where the column
stations sit; the scratch top's estimate is 2.2% above the 3cdf179
build's in all and up to 693 units (13%) higher in the band's hottest
bins. The lane slew limit adds buffers to the nets that leave those
stations for the lanes.

Change (56b6927): the stages up to global route read a copy of the lane
views without the input slew limits, byte for byte the 3cdf179 views, and
the detailed route and every later stage read the views themselves, so
the ECO stages repair the lanes' inputs on extracted wires and sign-off
holds them to the limit. The setup repair in the global route window keeps
its buffers. The trials' hold margin of 5 ps is not taken: trial B's hold
after the route was twice the 3cdf179 build's.

Release run from a clean clone of 56b6927
-----------------------------------------

``make signoff`` (SIGNOFF_CORES=12) started at 19:25 from a clean clone
of 56b6927 with an empty build folder. A scratch top from another clean
clone of 56b6927 (with the lane views of the 0f9b66a clone, byte for byte
the release run's) ran ahead of it to global route.

* Lane: built in 1,546 s and passed its sign-off run (SIGNOFF PASS, 28
  checks; not applicable: frozen, antenna, rebuilt, levels, faults,
  record).
* Top through global route: the release run's tree database was the
  0f9b66a clone's byte for byte, and its global route database and guides
  the scratch top's byte for byte, so the stages repeat from clone to
  clone. The first route took 10.7 minutes with 23 congestion passes and
  no overflow; the repair in the window buffered 566 nets for slew (687
  buffers) and added 2,062 hold buffers, and the window ended; the stage
  took about 30 minutes, with 10 detours (the longest 386 um for 135 um of
  pins), setup -70.5 ps at SS and hold -109.9 ps at FF on the route's
  estimate.
* Detailed route: no router marker; on its extraction setup +33.1 ps at
  SS, hold -54.3 ps at FF and -86.5 ps at SS, the figures of the 3cdf179
  build's route to the tenth.
* ECO stage (the first stage to read the lane views with their input
  limits): 753 slew misses, against 624 in the 3cdf179 build, took 1,069
  buffers (335 there); its own route left 2 router markers, setup
  -39.4 ps at SS (root station to the column 0 station round the
  keep-out) and hold -19.6 ps at FF (lane 0 into drain station 0), with
  236 pins over their slew limit, 121 of them lane inputs.
* Second ECO round: 26 buffers on failing hold paths became delay cells
  (137 in the 3cdf179 build); setup -36.9 ps, hold -19.4 ps at FF. The
  failing hold paths run from lane 0's drain outputs through two gates to
  drain station 0's registers, whose leaf buffer adds 117.8 ps at FF; they
  hold no buffer that the round could make a delay cell.

A trial of the threshold-voltage trim on the ECO stage's database stopped
on the first lane pin in its slew report (``u_lane5/bcast_data[191]``):
the stage escaped the brackets of every reported name, which fits a top
cell's flattened name but not a lane's bus pin. With the name found as
reported, and with a new step that makes the cells on setup paths under
3 ps LVT twins where their hold slack allows, the trial took setup from
-39.4 to +2.0 ps (20 swaps) and the slew misses from 235 to 70, and left
hold at -19.6 ps. Both changes are in 3364875 (the slew split and the
procedures of the later slew stages take the same name fix). The release
clone was brought to 3364875 while its second ECO round ran, before any
stage that those changes touch had started; every stage it had finished
reads only files that 3364875 leaves unchanged, so their stamps are those
of a clean run of 3364875.

A trial of the slew fix stage, up to its legalization, on the second ECO
round's database (standing in for the slew split's, which did not exist
yet) stopped on ``column_data[1148]``, a bus bit of the top's own wiring
into a lane, which the database stores with escaped brackets; the slew
stages now look a net up in that form too. The same trial put the new
hold step to work: 136 register inputs of drain station 0 under 5 ps of
hold got an HB4xp67 each (48 ps at FF and 104 ps at SS in an earlier
trial on one endpoint, which took it from -19.4 to +22.5 ps of hold and
from 595 to 512 ps of setup), and the 177 new and resized cells were
legalized with a largest move of 11.4 um. Neither trial routed. Both
changes are in b86f808. The release clone took it at 23:02:15, one second
after its slew split had started with the split's script of 3364875; the
split stopped on the same net (``FAIL Slew split: net column_data[1148] of
a pin over the slew limit is not in the database``) and the run ended with
MAKE SIGNOFF FAIL. ``make signoff`` ran again in the same clone at 23:18:
the split's stamp hashes its script, so it runs again with b86f808's, and
every stage before it, whose files b86f808 leaves unchanged, stands.

In the resumed run the split and the two slew fix rounds ended as below,
each on its own route and extraction (SS setup, hold as the worst of SS and
FF in both modes):

==================  =========  ========  =======  ==========================
stage               setup      hold      markers  pins over the slew limit
==================  =========  ========  =======  ==========================
slew split          -10.5 ps   -18.7 ps  0        45 (41 repeaters)
slew fix            -10.9 ps   -1.9 ps   0        5, none at a lane input
slew fix, round 2   -10.9 ps   -1.9 ps   0        6, none at a lane input
==================  =========  ========  =======  ==========================

The slew fix put 155 delay cells before drain station 0's register inputs
and left two (``u_regs.u_status.mac_ops[8]`` and ``[14]``) under 5 ps,
whose setup room was under 150 ps. Setup fell from the trim's +6.0 ps
because the split's route moved wires on the ``rst_n`` paths into drain
station 1's ``out_valid``, and no stage after the split had a setup step.
The run was stopped at 01:22 just after the lane clock stage had started.
Its stage databases were lost with the machine before the next working
session, and the RTL has changed since (findings F1 to F3 of the design
review), so the run was not resumed.

Changes for the next run: the lane clock stage, whose route is the last,
runs the trim's setup step (cells on paths under 3 ps become LVT twins
where their hold room is at least 10 ps) and hold step (LVT cells on paths
under 3 ps become RVT twins where their setup room is at least 30 ps) on
its own extraction, which changes no wire. The threshold-voltage trim and
the slew split take these and their name, twin, room and guide procedures
from ``flow/valongo_pim/trim_lib.tcl`` in place of their own copies.

Release run of the mended RTL
-----------------------------

``make signoff`` (SIGNOFF_CORES=12) started at 07:46 on 2026-12-27 from a
clean clone with an empty build folder, on a new machine. The clone was
made from a commit with the RTL and flow of 56cd6ab (the reset mends,
committed there with their test) and brought to 56cd6ab while the lane was
built; every file that the lane's stages read is the same in both.

* Lane: built in 1,511 s, sign-off run SIGNOFF PASS (28 checks; not
  applicable: frozen, antenna, rebuilt, levels, faults, record) in 272 s:
  setup +15.3 ps at SS, hold +3.7 ps at FF, IR drop 0.326%, 18,272 cells
  after synthesis (``runs/pim_lane/signoff_56cd6ab.txt``), against
  +17.8 ps, +7.1 ps and 18,203 cells for the 3cdf179 lane.
* Top: the tree repair and the global route's first route (24 congestion
  passes, no overflow) had run when the third reset mend (design review F3,
  in ``pim_status``, the top's alone) was found. The run was stopped in
  the global route's repair at 09:00 and started again in the same clone,
  brought to 47bc56a: the lane's stamps hash only the lane's inputs, which
  47bc56a leaves unchanged, so its build stood (1 s) and its sign-off ran
  again, and the top started again from synthesis.
* On 47bc56a the lane's sign-off passed again (28 checks), and the top's
  tree repair stopped in its legalization::

     [INFO DPL-0034] Detailed placement failed on the following 1 instances:
     [INFO DPL-0035]  wire5075
     [ERROR DPL-0036] Detailed placement failed.

  ``wire5075`` is a BUFx6f that the design repair put on a long wire over a
  lane, at (305.2, 215.3) um, 33.4 um from the nearest row, and the
  legalizer's default reach is 500 sites by 100 rows (27 um each way). The
  stage now legalizes within 80 by 60 um, as every later stage does
  (88a223f). The legalizer searches outward from each cell, so the larger
  reach is not expected to move a cell that the default reach placed; this
  was not checked. The run was started again at 09:33 on 88a223f in the
  same clone; every stage before the tree repair stands.
* Top on 88a223f: the tree repair passed (largest legalization move
  76.2 um; setup -0.4 ps at SS, hold +9.9 ps at FF on placement
  estimates). Global route: 23 congestion passes, no overflow; the repair
  in the window buffered 593 nets for slew (702 buffers) and added 2,008
  hold buffers; 23 detours (the longest, ``net11299``, 622 um for 136 um of
  pins); setup -141.7 ps at SS and hold -123.7 ps at FF on the route's
  estimate, against 10 detours, -70.5 ps and -109.9 ps in the 56b6927 run.
* Detailed route: 46 minutes, no router marker after the fifth pass; on
  its extraction setup +42.8 ps at SS, hold -42.8 ps at FF and -50.1 ps at
  SS (56b6927 run: +33.1, -54.3 and -86.5 ps).
* A smoke run of the slew split's planning (the stage cut before its
  edits, on the global route database with its estimate in place of an
  extraction) ran through the name, net and guide procedures that it now
  takes from ``trim_lib.tcl``: 1,013 pins over the slew limit on the
  estimate, 313 repeaters planned.
* ECO stage: 112 minutes (its whole-die route 90 of them, ending with 3
  markers). On its own extraction before the edits setup
  read -120.7 ps at SS and hold -138.9 ps; the swaps (70 lane clock, 4,321
  hold, 46 setup) and the buffer repair (5,186 cells added, against 1,069
  in the 56b6927 run) read +4.0 ps and +5.1 ps on estimated new nets, and
  after the route of 17,387 nets setup -402.3 ps at SS (TNS -14.07 ns) and
  hold -20.2 ps at FF. The worst path runs from the root station to the
  column 0 station round the keep-out; one stage of it, from ``wire13447``
  (BUFx8, 85 fF) to ``wire10827``, takes 651 ps, and ``wire10827/A`` has a
  slew of 1,272 ps against 320. The next paths (-273 to -206 ps) end at
  the merge FIFO's output register. The path's repeaters stand far from a
  straight line: ``wire3052`` at (161.2, 138.5) um, ``wire13447`` at
  (204.9, 172.8), ``wire10827`` at (141.5, 283.0) on the north edge and
  ``wire3051`` at (85.3, 192.5), so the net climbs about 170 um to the
  north strip and comes back down about 150 um. The stage's hold repair
  inserted 4,165 buffers (its first endpoint
  ``u_root_station.out_data[442]`` at -65.4 ps), and the legalization
  after the repair moved its 5,467 cells by 14,576 um in all, one by
  77.4 um, and added 13.7 mm to the wire length estimate (893,967 to
  907,677 um), against a largest move of 4.7 um at the stage's first
  legalization. Cells pushed far from their wires in the crowded middle
  band, or a repair buffer over a lane or the keep-out, which have no rows
  (as ``wire5075`` in the tree repair), would explain the path; this was
  read from the log and the database, not tested. The ECO stage read
  hold 96 ps worse than the detailed route stage's figures (-42.8 ps at
  FF, -50.1 ps at SS) because those figures had been taken with no wire
  (see below). The later stages (trim, slew split and slew fix) are not built
  to mend a 400 ps miss, so this run is not expected to reach sign-off as
  it stands; it goes on, for the stages' own checks on a routed database.

Figures with no wire, and the ECO stage's order (3e9e639, 04af3d5)
------------------------------------------------------------------

The 88a223f run's databases were still on the machine the next day, so
its detailed route database was read in scratch sessions:

* Detailed route stage: it called ``extract_parasitics`` and then timed
  the design without reading a SPEF. On the route's database the clock
  mean at SS read 317.5 ps and setup +42.8 ps both before and after
  ``extract_parasitics``, and 582.0 ps and -120.7 ps once the SPEF was
  written and read back for each corner. Every figure that the stage gave
  (+42.8 / -42.8 ps in this run, +33.1 / -54.3 ps in the 56b6927 run, the
  3cdf179 build's) was timed with no wire. The stage now writes its SPEF
  and reads it back (3e9e639). Run again on 3e9e639 in the same clone,
  the stage wrote a database identical byte for byte to the first one,
  and reported setup -120.7 ps at SS (TNS -1,235 ps), hold -138.9 ps at
  FF and -89.3 ps at SS, clock mean 582.0 ps and spread 204.2 ps at SS:
  the ECO stage's own figures before its edits.
* ECO stage reloads: the stage dropped the changed nets from the
  extraction, estimated every net from placement and read the edited
  SPEF. A SPEF read leaves a net that the file lacks with no parasitic,
  so each net that the clock edits changed or made was timed with no
  wire from then on: a lane clock detour (two BUFx16f, 110 um out and
  back) read +39.5 ps at SS so, where its placement estimate on M6 gives
  +97.0 ps (+168.6 ps with the platform's own clock wire values; six
  routed detours measured 92 to 159 ps in the lane clock trial,
  ``clock.rst``). The stage now appends the placement estimate of each
  net that its extraction lacks, in the extraction's units, and reads the
  merged file for each corner; with no change the merged read gives the
  extraction's figures exactly (setup -120.7 ps, hold -138.9 ps).
* Hold endpoints under 5 ps on the route's extraction, functional mode
  (start and end units): merge FIFO to itself 545 (worst -39.3 ps),
  dispatch FIFO to root station 519 (-56.5 ps), ``rd_data`` to the channel
  interface 281 (-25.0 ps), lanes 0, 2 and 7 to the drain stations 375
  (-59.1 to -68.3 ps), lane 4 to drain station 0 one (-138.9 ps, the
  register alone on ``clknet_leaf_64_clk_regs``, whose leaf buffer's
  stage takes 192.2 ps at FF across the keep-out), and 73 others; in shift
  mode 20.
* Register clock arrivals at SS on the extraction: 539.6 to 743.8 ps,
  mean 582.0 ps; the branches under ``clkbuf_3_5_0_clk_regs`` (mean
  640.6 ps), ``clkbuf_3_0_0_clk_regs`` (615.2 ps) and
  ``clkbuf_3_7_0_clk_regs`` (612.9 ps) are late. The tree repair's
  estimate (clock wires on M6) had put the mean at 492.8 ps; the lanes,
  padded to that estimate, stood 51 to 97 ps early at SS and 30 to 98 ps
  at FF. The same route estimated from placement with other clock wire
  values gave these register means at SS (FF):

  ===========================  ===============  ===============
  clock wire estimate          mean SS          mean FF
  ===========================  ===============  ===============
  M6 (the flow's)              493.4 ps         291.5 ps
  M5                           513.3 ps         314.0 ps
  M4                           531.0 ps         325.6 ps
  M3                           550.3 ps         357.7 ps
  platform's own values        588.1 ps         398.3 ps
  extraction                   582.0 ps         370.9 ps
  ===========================  ===============  ===============

  The tree is balanced on M6 wire, so the whole register tree comes out
  about 90 ps slower than balanced and every lane early. The estimate's
  layer was studied before (``clock.rst``: an M2 to M5 estimate left the
  same scatter and more hold buffers); it is not changed in this run.

Changes in 04af3d5, for the ECO stage only (every stage before it
stands): the merged reload above; the clock edits (lane detours, the
leaf fed across the keep-out, the leaf split, the late branches) come
before the threshold-voltage swaps, so that the hold and setup swaps and
the buffer repair are judged on the edited clock; each lane still more
than 20 ps early after its branch becomes LVT gets the lane clock stage's
detour (the procedures moved to ``lane_lib.tcl``, which the lane clock
stage now sources too), except a lane that the detour would not bring
nearer its target (lane 4 here: -50.8 / -30.5 ps, +59.2 ps with a
detour); and an estimate after the last legalization (the nets to route
again estimated, the rest extracted) is reported before the route. A
scratch run of the lane clock stage on the detailed route database, cut
after its detours' legalization, gave the same plans as before the move.
The run went on in the same clone from the ECO stage at 15:02, on
04af3d5 (``make valongo_pim-final`` from its second start, so that the
lane's sign-off, which had passed again on 04af3d5 with 28 checks, was
not run a third time).

* First start, 04af3d5: the ECO stage stopped after its swaps, in the
  buffer repair's first call, with ``[ERROR EST-0104] inconsistent
  parasitics state``: the swaps now come after the clock edits' estimate,
  and the estimator counted their nets as changed. 1f263dc makes the
  estimate again after the swaps (the same extraction file serves, since
  a swap changes no wire); the stage started again at 15:30.
* ECO stage on 1f263dc, before its route (its own log): seven lanes got
  a detour (lane 4 none); with the clock edits the lanes stood at -48.6
  to +4.0 ps at SS and -31.7 to -7.0 ps at FF on the estimate, and after
  the lane clock swaps at -2.8 to +20.5 ps at SS and -24.2 to -1.8 ps at
  FF. 904 register clock pins stood over 40 ps after the mean, against
  1,133 before the edits. The hold swaps started from 1,198 failing hold
  paths and -55.2 ps (1,665 and -109.6 ps in the first order) and ended
  at -50.2 ps; after the setup swaps setup read +2.7 ps. The buffer repair
  buffered 779 nets for slew (978 buffers) and put 3,911 hold buffers on
  1,320 endpoints (4,165 on 1,434 before); on its own estimate setup
  +2.2 ps, hold +5.0 ps. The legalization moved the 5,186 new and resized
  cells by 13,281 um in all, 80.8 um at most. Estimated after it (the nets
  to route again from placement, the rest extracted) setup read -121.7 ps
  at SS and hold -38.3 ps. The worst setup path runs inside the merge
  FIFO, from ``read_pointer[2]`` through three HB4xp67 hold cells (132 to
  141 ps each at SS) to ``out_data[44]``, whose clock came 77 ps before
  the launch register's. The nets to route again include every net of
  each cell that abuts a new or resized cell, clock leaf nets among them,
  and those were estimated on M6 like the tree rather than read from the
  extraction; whether the 77 ps comes from that estimate or from a clock
  cell that the legalization moved (the clock edits' cells were not
  locked in it) was not found before the route started.

* ECO stage on 1f263dc, its route and result: the whole-die route ended
  with 28 router markers (3 in the first order), 127 minutes for the
  stage. On its own extraction: setup -316.9 ps at SS
  (TNS -8.92 ns), hold -46.3 ps at FF and -58.7 ps at SS; clock mean
  578.5 ps and spread 88.2 ps at SS; 63,827 instances. 156 of the 157
  failing setup endpoints are inside the merge FIFO, from
  ``read_pointer[2]`` through its select buffers and the output mux to
  ``out_data``: each of the two worst carries three HB4xp67 hold cells
  (144 to 173 ps each at SS) that the hold repair put on the mux for the
  entry registers' paths. The other is ``u_root_station`` to a column station
  (-8.9 ps). The detoured lanes came out late: lane offsets at SS / FF
  +52.1 / +19.4 (lane 0), +88.3 / +39.5 (1), +39.0 / -6.5 (2),
  +41.3 / +2.4 (3), +7.3 / -3.1 (4, no detour), +5.1 / +7.6 (5),
  +40.1 / +25.0 (6), -4.9 / -9.2 ps (7). Read from these offsets, the
  detours took 89 to 160 ps at SS (122 ps on average) and 64 to 124 ps at
  FF (90 ps), against about 97 / 67 ps on the stage's M6 estimate, and the
  lane clock swaps that the short estimate asked for (25 in all) had moved
  the detoured lanes 7 to 36 ps later at SS on the estimate. The worst hold is at lane 1's ``bcast_data`` inputs, which
  the late lane captures.
* Clock gates on the detailed route's extraction (the route before the
  ECO stage): the registers behind the merge FIFO's output gate arrive at
  615.4 ps at SS and 403.2 ps at FF on average, and those behind the root
  station's data gate at 611.6 and 400.1 ps, against 558.4 to 577.5 ps
  and 348.2 to 359.1 ps for the merge FIFO's eight entry gates and 556.6
  to 561.8 ps and 350.4 to 353.6 ps for the dispatch FIFO's four (register
  mean 582.0 / 370.9 ps). The capture side of the entry-to-output paths
  (545 hold endpoints inside the merge FIFO) and of the dispatch FIFO to
  root station paths (519) is thus 38 to 57 ps late at SS and 44 to 55 ps
  at FF, about the same at both corners, so wire rather than cells; the output gate has no
  padding stage, the root station's data gate one. Mending these hold
  paths with data-path delay cells is what costs the merge FIFO's select
  paths their setup; moving those two gates earlier in the tree, or
  setting the gates' balance on the route's extraction, is the mend that
  this record points to. It has not been tried.
* Changes after this run, not yet run (the ECO stage's inputs change, so
  the next run repeats it): a detoured lane gets no lane clock swap in the
  ECO stage (left to the lane clock stage's padding step on the last
  route); the legalization after the repair locks every cell that stood
  before the repair, the clock edits' cells among them, so that only the
  repair's own cells move; and the estimate after that legalization takes
  only the nets whose pins changed or moved from placement, the
  neighbours' nets keeping their extraction.
* The run went on with the second ECO round (``5_3_eco_hold``) at 17:40
  on this ECO database; it was stopped in its route at 17:55, and the
  ECO stage started again in the same clone on 03741dd.
* ECO stage on 03741dd, before its route: the same edits (5 lane clock
  swaps, all on lane 4, which has no detour), 3,894 hold swaps and 49
  setup swaps; the buffer repair buffered 779 nets for slew (978 buffers)
  and put 4,010 hold buffers on 1,356 endpoints; setup +2.2 ps and hold
  +5.0 ps on its estimate. After the legalization, with only the nets
  whose pins changed estimated: setup -82.4 ps at SS (TNS -384.7 ps),
  hold +5.0 ps. The worst path is the same merge FIFO select path through
  three HB4xp67 cells (132 to 140 ps each at SS), its capture clock now
  14.7 ps before its launch clock, against 77 ps in the 1f263dc figure;
  03741dd changes both of that gap's possible causes (the neighbours'
  clock nets estimated on M6, clock edit cells free in the legalization),
  so which one made it is not known.
* A trial not taken into the flow: a clock gate whose registers stood
  more than 15 ps after the register mean at both corners was fed one
  stage earlier (from the input of the buffer or padding stage that drove
  its clock pin), in a scratch copy of the stage cut after that step. On
  the estimate seven gates moved, and after the reload their registers
  stood at -44.0 to +46.8 ps at SS, far from the -17 to +22 ps that the
  saved arrivals predicted: each move puts the gate on a larger clock net
  whose extraction then gives way to its M6 estimate, which moves every
  other load of that net too. A clock change like this one has to be
  judged on a route of its own, as the lane clock stage judges its
  padding.
* A second trial not taken: the tree stage run again in a scratch copy on
  the release run's placement, with the platform's own clock wire values
  in place of the M6 estimate (the only change). On its own estimate the
  register mean at SS came out at 634.9 ps with a spread of 157.7 ps
  (M6 tree: 492.7 ps and 54.5 ps), the register tree was delayed by 5
  stages as before, the lanes were padded by 0 to 18 stages (0 to 9), and
  before repair setup read -115.6 ps at SS and hold -153.1 ps at FF
  (-26.6 ps and -91.8 ps). Each spread is on its own estimate: read with
  the platform's values (the routed database, every net estimated from
  placement), the M6 tree's registers spread from 533.6 to 750.5 ps at
  SS. Whether a tree built on the platform's
  values comes out better balanced on its route needs that route; the
  estimate's layer stays as it is until then. The trial's tree repair
  (on the same values) then inserted 9,931 hold buffers and took the
  instances from 50,520 to 62,708 (the M6 tree's repair: 50,565 to
  56,215), ending at setup -0.9 ps at SS and hold +9.7 ps at FF on its
  estimate.


Release run of fb5f97f, with the clock balance stage (c559288)
---------------------------------------------------------------

The register read's snapshot mend (design review F3, ``acknowledged`` in
``pim_status``, fb5f97f) changes only the top's RTL, so the same clone was
brought to fb5f97f at 20:33 on 2026-12-27 and the top started again from
synthesis; the lane's stamps hash only the lane's inputs, which are
unchanged, so the lane built and signed off on 04af3d5 stands. The stages
were run by their make targets; the lane's sign-off run was not repeated.

* Synthesis 33,544 cells (the mended ``pim_status`` adds one flop); the
  tree on its M6 estimate: register mean 503.2 ps, spread 111.3 ps at SS;
  tree repair 5,174 hold buffers, setup +4.6 ps and hold +9.8 ps on its
  estimate. The stages up to the tree repair took 6 minutes.
* Global route: 26 minutes, no overflow, 22 detours; on its estimate setup
  -159.8 ps at SS and hold -67.6 ps at FF, 59,210 instances.
* Detailed route: 42 minutes (the router 37), no router marker; on its extraction setup
  -208.5 ps at SS (TNS -850 ps; column 3's merged command registers to
  ``op_row`` of lane 0, the pending item on the command bus), hold
  -71.7 ps at FF (lane 2 into drain station 2's ``out_data``), register
  clock mean 590.1 ps, spread 174.7 ps at SS.
* Clock gates and lanes on that extraction (registers behind each gate
  against the register mean, SS / FF): the merge FIFO's entry gates -4.5
  to +25.7 / -3.6 to +14.9 ps and its output gate +19.9 / +13.9 ps, the
  dispatch FIFO's -12.2 to -21.0 / -12.6 to -16.7 ps and the root
  station's -3.6 / -1.5 ps, column station 0 +47.5 / +47.1 ps, drain
  stations 0, 2 and 3 +24.6 to +44.0 ps, the snapshot gate +44.2 /
  +37.5 ps, the write skid's two gates -26.4 to -57.6 ps; lanes -17.1 to
  -88.9 ps at SS and +3.2 to -88.8 ps at FF. The pattern is not the
  88a223f route's (there the output gate was +33.3 / +32.3 ps and the
  root station +29.6 / +29.2 ps), so the gates' balance is set by each
  route rather than by the tree's design.
* Clock balance stage, first run (c559288, started at 21:50 and stopped
  at 23:23): it planned detours for seven lanes (lane 4,
  at -17.1 / +3.2 ps, none) and padding changes for 17 gates (26 new
  cells, 230 nets), predicted within 16.8 ps at both corners for every
  gate and within 15.3 ps for every lane but lane 5 (24.6 ps). Its detailed route of the changed nets stopped at once with
  ``DRT-1231`` on the scan input of an untouched merge FIFO register
  (``u_merge_fifo.g_entry[3].entry_data[503]``, 80 um from any new cell);
  the second start routed the whole die again (35 minutes) and left 409
  markers through 24 passes, shorts on M4 between the new clock nets
  (the detours in the strips, the column 0 gate's new feed) and their
  neighbours, and the first clean-up round met 18,352 violations in its
  first pass. The stage was stopped there, before any figure on a new
  route. c503361 makes the stage one pass with one detailed route of the
  whole die along the guides, as the ECO stage routes, and leaves its
  markers to the ECO stage's own whole-die route.
* Clock balance stage on c503361 (23:24 to 00:03, 39 minutes; the whole
  die routed along the guides in 36 minutes, no router marker): the same
  plans (seven lane detours, 17 gates, 26 new cells; largest
  legalization move 12.3 um). On its own route's extraction:

  ======================================  ===============  ===============
  figure                                  detailed route   clock stage
  ======================================  ===============  ===============
  setup at SS                             -208.5 ps        -155.0 ps
  setup TNS at SS                         -850.3 ps        -514.7 ps
  hold at FF (both modes)                 -71.7 ps         -47.2 ps
  hold TNS at FF                          -22,751 ps       -755 ps
  hold at SS                              -52.7 ps         -26.9 ps
  worst gate offset (SS or FF)            57.6 ps          26.1 ps
  worst lane offset (SS or FF)            88.9 ps          47.1 ps
  register clock spread at SS             174.7 ps         167.7 ps
  ======================================  ===============  ===============

  Every merge FIFO gate, the output gate among them, now stands within
  -9.6 to +12.6 ps at SS and -6.4 to +4.9 ps at FF, the root station at
  -4.3 / -1.9 ps and the dispatch FIFO at +8.1 to +16.0 / +2.3 to +5.6 ps;
  the largest gate offsets left are column station 0 (-26.1 ps at SS, the
  gate moved one tree stage up) and drain stations 2 and 3 (+20.6 and
  +23.4 ps at SS). The lanes overshot: +13.6 to +47.1 ps at SS and -5.0
  to +22.3 ps at FF for the six with detours, lane 4 (no detour) -20.0 /
  +0.8 ps and lane 7 -18.7 / -2.5 ps, against predictions within 15.3 ps
  (24.6 ps for lane 5). Read from the offsets, with the padding taken
  out at 19 / 10.6 ps a stage and the register mean's own move (+4.6 /
  +2.3 ps), the seven detours took 91 to 141 ps at SS (121 ps on
  average) and 68 to 102 ps at FF (90 ps), as on the 1f263dc route (122 /
  90 ps), against the 110 / 88 ps that the plans count. The worst setup path is still column 3's
  merged ``op_row`` register into lane 4 (-155.0 ps), then lane 0
  (-104.5 ps) and the root station into column station 0 (-73.9 ps); the
  worst hold path is lane 4 into drain station 0's ``out_valid``
  (-47.2 ps at FF). The ECO stage started on this database at 00:03.
* The sign-off command's rtl, structure, crossings and equiv checks were
  run on this run's synthesis and the clock stage's database, through an
  untracked copy of the top's configuration whose ``odb`` names
  ``5_3_clock.odb`` (``--only``, not a sign-off run): all four pass, so
  the mended ``pim_status`` (the unreset ``acknowledged`` among its
  registers) meets them ahead of the final database.
* ECO stage on the clock stage's database, before its route (its own
  log): no lane detour (lane 4, at -20.0 / +0.8 ps, none), one register
  leaf fed across the keep-out moved to a chain of three BUFx4, five gated
  leaves over the clock slew limit split, no late branch; 3 lane clock,
  295 hold and 30 setup swaps (setup -87.4 ps, hold -20.4 ps after them);
  the buffer repair buffered 826 nets for slew (1,070 buffers) and put
  472 hold buffers on 448 endpoints (4,010 on 1,356 in the 03741dd run
  on the 88a223f route, which had no clock stage); 1,551 cells added in
  all (5,186 there), the legalization's largest move 87.2 um. After the
  legalization, with the changed nets estimated: setup -25.6 ps at SS
  (TNS -25.6 ps, column 3's merged ``op_row`` register into lane 4) and
  hold +5.0 ps, against -82.4 ps (TNS -384.7 ps) and +5.0 ps in the
  03741dd run. Its whole-die route started at 00:16.
* ECO stage result (00:03 to 00:57, 54 minutes; the whole-die route 40
  minutes, no router marker), on its own extraction: setup -260.8 ps at
  SS but TNS only -520.5 ps, hold -9.5 ps at FF (TNS -350.2 ps), +0.9 ps
  in shift mode, +7.1 ps at SS; register clock spread 95.3 ps at SS and
  70.9 ps at FF (167.7 and 130.1 ps before); 60,767 instances. Two paths
  fail by more than 21 ps, both from column 3's merged ``op_row[2]``
  register, into lane 4 (-260.8 ps) and lane 0 (-230.6 ps); then
  ``rst_n`` into drain station 0's ``out_valid`` (-20.7 ps) and
  ``out_sample[5]`` into lane 4 (-8.4 ps). On the worst path one stage,
  from ``wire13716`` (BUFx12f at 226.3, 174.2 um) to ``wire10824``
  (BUFx16f at 146.6, 279.2 um, on the north strip), drives 64.4 fF and
  takes 375.6 ps; the net runs from column 3 west along the band to
  x = 162.6 um, back east to 246.0 um, up to the north strip and down to
  ``column_0_crossing_7273`` at (83.4, 197.6) um before lane 4 (at the
  die's south-west corner). Every repeater of that zigzag but
  ``wire13716``, which the ECO's repair added, already stood in the
  detailed route's database (read there: ``wire4485`` at x = 162.6 um,
  ``wire10825`` back at 246.0 um, ``wire10824`` on the north strip), so
  the buffer tree of this die-spanning net was built before the route.
  ``wire4485`` and ``wire4486`` stand in the placement's database
  already; ``wire10825`` and ``wire10824`` are absent from the tree
  repair's and present in the global route's, so the global route
  stage's repair put the north strip repeater there;
  the detailed route's worst path was the same net into lane 0
  (-208.5 ps). Before the route, with the changed nets estimated, the
  ECO read this path at -25.6 ps. The 88a223f run's worst path had the
  same shape (one stage of 651 ps round the north strip). No stage
  rebuilds a buffer tree that runs off its net's line. The lanes came out late, from
  -4.5 to +56.4 ps at SS and -0.2 to +35.1 ps at FF, which the lane clock
  stage's padding step is there to take back. The run went on with
  ``make final.odb`` (second ECO round first) at 00:58.
* Second ECO round (``5_3_eco_hold``, 00:58 to 01:52, its whole-die
  route no router marker): 317 endpoints under 5 ps, 41 buffers on their
  paths made delay cells; the failing hold endpoints left are lane 5's
  ``bcast_data`` inputs (-9.5 ps at most before the round), whose paths
  hold no buffer to swap. On its extraction: setup -257.1 ps at SS (TNS
  -507.6 ps, the same ``op_row[2]`` net), hold -9.0 ps at FF (TNS
  -232.0 ps), +0.4 ps in shift mode.
* Route clean-up (01:52 to 01:53): no router marker to clean.
* Threshold-voltage trim (to 01:55; no wire changed): 140 drivers of
  pins over the slew limit made LVT (247 pins over at SS or FF before, 99
  after), 15 setup cells LVT and 160 hold cells RVT: setup -257.1 ps at
  SS (the same ``op_row[2]`` net), hold -6.2 ps at FF (TNS -17.2 ps),
  +0.4 ps in shift mode.
* Slew split (01:56 to 02:40, its route no router marker): repeaters on
  68 nets along their own routes, 393 nets routed again: setup -54.6 ps
  at SS (TNS -95.7 ps; ``op_row[2]`` into lane 4, then ``rst_n`` into
  drain station 0's ``out_valid`` at -21.3 ps and ``op_row[2]`` into
  lane 0 at -10.5 ps), hold -3.8 ps at FF, -2.5 ps in shift mode, 71 pins
  over the slew limit. The long ``op_row[2]`` stage was mostly a slew and
  wire problem that repeaters along the route take back.
* Slew fix (02:40 to 03:32, its route no router marker): 33 drivers of
  slew pins and 6 cells on lane input paths made LVT, 3 cells resized, 7
  nets split, 1,025 nets routed again; 14 more LVT swaps and 20 RVT
  swaps and 101 hold delay cells on its own extraction: setup -45.2 ps at
  SS (TNS -95.8 ps; ``op_row[2]`` into lane 4, ``rst_n`` into drain
  station 0 at -26.9 ps, ``op_row[1]`` into lane 4 at -11.9 ps,
  ``op_row[2]`` into lane 0 at -11.8 ps), hold -0.8 ps at FF (TNS
  -0.9 ps), +5.1 ps in shift mode, 4 pins over the slew limit; lanes
  -5.0 to +46.6 ps at SS and -5.0 to +29.8 ps at FF. Its second round was
  stopped by the end of the session at 03:33, in its route, and started
  again from the slew fix's database at 03:49.
* Slew round (``5_3_slew_fix2``, 03:49 to 05:36, stopped): two scan flops
  one size up, two nets split, 49 nets and 25 widened M6 and M7 guides
  to route again. Its route stopped at once on ``DRT-1231`` at
  ``u_merge_fifo.g_entry[7].entry_data[71]``; the retry routed 218 nets
  round that cell again, and the route then kept 181 markers from its
  fourth pass to its 24th (109 shorts, 51 end-of-line keep-outs, 11
  spacing and 10 other cut and end-of-line rules: 72 in the band's east
  end (x from 280 um), 53 on the north strip's east half, 29 south of the
  keep-out and 27 elsewhere, among them 11 shorts between two nets along
  the gap west of lane 5 on M3). Two clean-ups (the marker nets, then every net within 2 um)
  ended with the same 181. The stage was stopped in its third clean-up:
  a rerun repeats the same route, and the markers would have fallen to
  the later stages' routes. 77396ca takes the slew round out of the flow
  and starts the lane clock stage from the slew fix's database; the four
  pins the round was for (0.3 to 22.1 ps over the limit, 39 to 180 um
  from their drivers) get chains of their own in the lane clock stage.
* Read on the slew fix's extraction (an analysis session, not a stage):
  the worst path runs from column 3's ``op_row[2]`` register at the
  band's east end through ten repeaters and about 830 um of wire, west
  along the band, back east, up through the gap between lanes 2 and 3,
  west along the north strip and down the gap between lanes 0 and 1. The
  keep-out closes M1 to M7 across the whole band between lanes 1 and 5,
  but a lane's abstract closes only M1 to M5, so a way round the
  keep-out's south edge over lane 5 on M6 and M7 is about 280 um. Its
  hold slack at FF is 450.6 ps. Of the other paths under 50 ps at SS,
  ``op_row[1]`` into lanes 4 and 0, four branches of ``rst_n`` (drain
  station 0's ``out_valid`` among them) and seven of column station 0's
  ``in_data`` bits have the same shape (runs of 273 to 897 um against
  ways of 71 to 354 um).
  fd48c34 gives the lane clock stage, whose detour route comes next
  after the second slew round, a step that builds each such path a chain
  of its own along the shortest way (``path_lib.tcl``); a trial on the
  slew fix's database, without a route, planned 13 chains of 3 to 7
  BUFx12f and removed 44 repeaters that were left without a load.
* Lane clock stage on 77396ca (05:42 to 06:40, stopped by an error): the
  lanes' branches made LVT (lanes 4 and 7 then -18.6 and -16.8 ps at SS,
  so no lane more than 20 ps early and no detour); 17 chains planned and
  built (13 for setup paths under 50 ps, among them ``op_row[2]`` into
  lane 4 at -66.1 ps after the branch swaps, and 4 for the slew pins; 85
  BUFx12f, 44 repeaters left without a load removed), 765 nets routed
  again. The route (24 minutes) left one marker: M7 spacing between a
  chain's net (``path_chain7_3_net``, south of the keep-out) and the
  keep-out's south edge, in the band that the slew fix closes for its
  route. A clean-up route left it (two markers at the same place), and
  the detailed router then stopped the stage in its post-processing with
  ``ODB-0269`` (unable to open the reports folder to write markers), an
  error that the stage's retry did not catch. 707e9e2 closes the same
  band while the lane clock stage routes; the stage was started again on
  it at 06:55.
* Lane clock stage on 707e9e2 (06:55 to 07:31, stopped by its own check):
  the same plans and chains; with the band closed its route (30 minutes)
  left no router marker. On that route's extraction: setup -10.0 ps at
  SS, hold -0.3 ps; lanes +27.5, +46.7, +35.8, +14.4, -19.1, +20.2,
  +18.8 and -18.5 ps at SS (lanes 0 to 7) and -5.1 to +29.5 ps at FF. The
  chains took the ``op_row`` paths into lanes 0 and 4 and the ``rst_n``
  path into drain station 0 off the list of the worst; the worst path
  left is ``rst_n`` into the ``wr_valid`` output (-10.0 ps; +11.2 ps
  before), a path between two ports with 261 ps between their external
  delays, on which the ``rst_n`` input buffer (BUFx4f) now drives the
  four ``rst_n`` chains as well (34.3 ps, from 24.3 ps) and a NOR2x2 drives
  19.6 fF of wire to the output buffer (141 ps slew, 38.1 ps of wire),
  every cell LVT already. The padding step then stopped the stage: lane 5
  (+20.2 / +29.5 ps) needed two stages out and had none, the clock
  stage's detour having taken its padding. e3ba411 shortens a lane's
  detour where its padding runs out and puts a buffer after the stage
  with the most wire on each path under 15 ps, both in the padding
  route; a trial of that step on the route's database planned lane 5's
  detour 34 um shorter (predicted 7.7 ps) and a buffer after the NOR2x2.
  The stage was started again on e3ba411 at 07:37.
* Lane clock stage on e3ba411 (07:37 to 08:34, 0 router markers after
  both routes): the detour route as on 707e9e2 (setup -10.0 ps, hold
  -0.3 ps); the padding step took one or two stages out of lanes 0, 1, 2
  and 6, added one to lanes 4 and 7, shortened lane 5's detour by 34 um
  (lane 5 had no padding left) and put a BUFx12f after the NOR2x2
  on the ``wr_valid`` path (``cmd_ready``, at +9.9 ps, has no stage with
  15 ps of wire and kept its way); 23 nets routed again. On the padding
  route's extraction, after the trim (no cell to swap): setup -3.2 ps at
  SS (TNS -3.2 ps), hold +4.4 ps at FF, +5.1 ps in shift mode, +29.4 ps
  at SS; lanes -17.4 to +14.5 ps at SS and -10.4 to +13.7 ps at FF (lane
  5 -17.4 / -0.9 ps against a predicted 7.7 ps: the 34 um took 37.6 /
  30.4 ps against the 26.9 / 21.8 ps of the step's model); register clock spread
  93.1 ps at SS; 60,981 instances, 85 chain repeaters and one setup
  buffer among them; two pins over the slew limit (``_44320_/A`` 3.8 ps
  and ``_44375_/A`` 3.3 ps over at SS). The one failing path is still
  ``rst_n`` into ``wr_valid``: the buffer took 7 ps back, but it stands
  beside the NOR2x2 and so drives the same wire (the output buffer's
  stage 70.8 ps), and the ``rst_n`` input buffer still drives the four
  chains' first repeaters (34.3 ps). Fill and the final stage followed
  (to 08:36; the final stage's own reading is the same).
* ``make signoff`` on this build (started at 08:51, SIGNOFF_CORES=12,
  knowing that slack and electrical would fail): the lane SIGNOFF PASS
  (28 checks). The top's sign-off run had reported 26 checks (and three
  not applicable) when this was committed, drc still running: lock, size, design, structure,
  bench, equiv, crossings, coverage, gatesim, grid, placement, rtl,
  power, macros, parasitics, corners, mutants, lvs (7 of 7), ir,
  constrained, exceptions, sdc and routing (6 of 6) pass; three fail:
  slack (``output_setup/func/SS``: -3.2 ps, ``rst_n`` to ``wr_valid``,
  1 of 557 endpoints), electrical (the two slew pins, 323.8 and 323.3 ps
  against 320 ps at SS) and clocks (``u_sequencer.illegal_cmd``'s clock
  pin: slew 82.3 ps at TT against 60 ps, and 61.7 ps of port skew
  against 55.6 ps, its clock 61.7 ps before the port registers' mean).
  The last was not seen by any stage's own report, which reads neither
  clock slew at TT nor port skew; it is the next thing to read, with the
  mends above (a repeater midway on the ``wr_valid`` wire, one shared
  first repeater for chains of one root), none of which has run.

.. image:: valongo_pim_routed_fb5f97f.png
   :width: 480

The final database of this run (e3ba411 flow, fb5f97f RTL), drawn by
``flow/valongo_pim/image.tcl`` with ``PICTURE_STAGE=final``: lanes in
grey, the keep-out in red, flops blue and other cells green.
