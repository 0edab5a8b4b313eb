Lane placement runs
===================

These runs take the lane ``pim_lane`` from ORFS synthesis through our own
OpenROAD stages to detailed placement, and time it at SS (0.63 V, 100 C) with
placement parasitics and an ideal clock. The memories have typical views only,
so every figure here is an estimate. Nothing has been routed, and no clock tree
has been built.

The flow is rebuilt from a clean checkout with::

   make pim_lane-clean
   make pim_lane-place pim_lane-views pim_lane-targets

``make pim_lane-gpl`` is the CI part: it stops after global placement, where
the flow checks constraints, macros and supply pins, and then holds that
database to the floorplan and scan targets.

Runs
----

All runs were made with the scripts as they stood at the time. The RTL changed
between the second and third runs, and the last one is at COLUMNS = 6.

==========================  ======  =======  =======  ========  ===========  ======  =========
run                         stage   WNS ps   TNS ps   hold ps   area um2     util    instances
==========================  ======  =======  =======  ========  ===========  ======  =========
COLUMNS 4, first placement  placed  -4.5     -4.5     +21.3     3,096        55%     14,102
COLUMNS 4, fanout 24        placed  -4.7     -53.4    +21.1     3,095        55%     14,278
COLUMNS 4, clean build      placed  -7.2     -7.4     +22.1     3,097        55%     14,317
COLUMNS 6                   placed  -7.2     -35.3    +22.5     4,058        55%     19,579
==========================  ======  =======  =======  ========  ===========  ======  =========

Global placement stops when its density overflow falls below 0.1 (0.0995 and
0.0992 in the last two runs). There is no routing overflow to report yet. Hold
is at SS with an ideal clock, so it says nothing about the fast corner or the
tree. Area is that of report_design_area, with taps and memories, and
utilization is that area over the core.

Run time
--------

On six threads the COLUMNS 6 lane takes about 95 s to synthesize, then 9 s
for the floorplan, 7 s for the memories, 28 s for the grid, 8 s for the scan
swap, 65 s for global placement with its checks, 34 s for repair and detailed
placement, 11 s for the reports and about 14 s for each timing view. A clean
COLUMNS 4 build with views and checks took 3 min 18 s.

Synthesis
---------

======================  ======  =====  ======  =======  =====  ==============
run                     cells   flops  logic   buffers  ties   cell area um2
======================  ======  =====  ======  =======  =====  ==============
COLUMNS 4, first        13,355  1,867  10,683  800      2      1,649.5
COLUMNS 4, outline      12,723  2,039  9,934   745      2      1,601.6
COLUMNS 6               17,634  2,673  13,848  1,104    2      2,215.5
======================  ======  =====  ======  =======  =====  ==============

Logic counts the cells other than flops, buffers and ties, and includes the three clock gates. Cell area is Yosys's, without
the memories. The first synthesis was of RTL that was still being written. We
sized the COLUMNS 4 outline from the second one.

Outline and pins
----------------

The outline is sized at 54% from synthesis, counting each flop at its SDFH
size and the memories at their LEF size, in the plan's 3:4 shape.

===========  ================  ==============================  =================
COLUMNS      die (um)          bus pin window, x in lane (um)  memories
===========  ================  ==============================  =================
4            67.284 x 88.56    38.016 to 66.096                staging west, two
                                                               accumulators east
6            76.302 x 101.52   46.944 to 75.024                staging and third
                                                               accumulator west
===========  ================  ==============================  =================

The bus pins (662) sit on the south edge in that window, on every second track
of M3 and M5. Clock, reset, lane_id and scan pins are on the north edge. The
COLUMNS 4 runs in the table used a window 24 nm further east (38.04 to 66.12),
before we put its ends on a 0.144 um grid, and the COLUMNS 4 window above has
not been placed since.

What the runs decided
---------------------

* The SDC's port driver is ``BUFx4_ASAP7_75t_R``, so the RVT libraries must be
  read. Synthesis runs with ``ASAP7_USE_VT = LVT RVT``, and ABC maps most of the
  logic to RVT. Placement repair swaps the worst paths to LVT, and no SLVT was
  needed.
* In the first placed run the scan enable was split by repair into trees of
  ``BUFx24`` driving about 245 SE pins each, with a slew of 525 ps against the
  320 ps limit::

     operand[428]$_DFF_P_/SE               320.00  524.66 -204.66 (VIOLATED)

  We set a maximum fanout of 24 in the flow (not in the SDC) before
  ``repair_design``. The next run had no slew, capacitance or fanout
  violations. WNS moved from -4.5 to -4.7 ps and TNS from -4.5 to -53.4 ps.
  We have not looked into the rise in TNS, which the next RTL change
  replaced (-7.4 ps).
* With COLUMNS = 6, three accumulators no longer fit in one stack on the east
  side above the strip kept for the bus registers. The third now goes below the
  staging memory, mirrored so that its pins face the columns.

Worst paths
-----------

The worst setup paths are all inside the MAC columns, in the E2 to E3 stage
(BF16 significand multiply) and in the adder's alignment stage. The worst one
runs from ``operand_e2[51]`` to ``g_column[3].u_column.b_exponent[2]``
through 26 cells, 1,062.3 ps against 1,055.1 ps required:

.. code-block:: text

   operand_e2[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                   96.3
   place2908/Y (BUFx3_ASAP7_75t_R)                                 174.9
   ...
   _27325_/Y (AO221x2_ASAP7_75t_L)                                 791.2
   fanout3786/Y (BUFx4f_ASAP7_75t_L)                               884.3
   ...
   g_column[3].u_column.b_exponent[2]$_SDFF_PP0_/D                1062.3
   slack (VIOLATED)                                                 -7.2

This is within the placement target of about 5% of the period. The stage
leaves almost no room for the clock tree, though. If the tree costs more than
a few tens of picoseconds of skew here, the multiply stage in
``pim_mac_column`` will need to be split differently. ``placed_worst_setup.rpt``
has the full path, ``placed_worst_hold.rpt`` the worst hold path and
``placed_summary.rpt`` the totals.

Checks
------

* The flow's own checks after global placement print one line each and stop
  the stage on a failure. We saw each of them fail once on a damaged input:
  128 unconstrained endpoints (no output delay on ``drain_data``), a port name
  that matches nothing in the SDC, a memory moved off the placement grid, out
  of the core, or onto another memory, a memory's VDD pin disconnected, and a
  grid without the memory connections (``PSM-0069``).
* ``check_targets.tcl`` passed on both placed databases. With the staging
  memory turned from MY to R0 it failed with
  ``FAIL macro_orientation: u_staging.u_macro (R0) has its pins away from the
  logic``.
* ``signoff run --early`` passed lock, placement (taps), exceptions,
  constrained and sdc in both modes on the placed and the globally placed
  database. This needed ``[[timing.port]]`` entries, which the sign-off
  configuration does not have yet. Without them the sdc check fails on
  ``input_delay``, ``output_delay``, ``driver`` and ``load`` in both modes.

Not checked yet: routing, the clock tree, hold at FF, IR drop and every check
after placement.

The lane views in ``build/pim_lane/views`` (abstract LEF, slow and fast
Liberty) come from the placed database with an ideal clock and placement
parasitics. They are estimates for the top's first floorplan.

Clock tree, repair and global route
-----------------------------------

Three stages follow detailed placement: ``cts.tcl`` builds the tree
(``4_1_cts.odb``), ``cts_repair.tcl`` repairs setup and hold on it
(``4_2_cts_repair.odb``) and ``global_route.tcl`` routes globally on M2 to M5
(``5_1_global_route.odb``). Each loads the SS and FF libraries as two corners
in one session, reads the constraints, propagates the clock, estimates the
wires and reads the constraints again with the tree marked as built, so that
the port budgets count from the tree's mean arrival. Each writes its figures
to ``reports/STAGE_summary.rpt`` and a ``STAGE`` line in its log. They are run
with::

   make pim_lane-cts
   make pim_lane-grt

The tree is built on clk with LVT buffers (``BUFx12`` at the root and in the
trunk, ``BUFx8`` and ``BUFx4`` at the leaves) and the clock wires estimated on
M5. The three clock gates get subtrees of their own. The memory clock pins
are taken off the clock net before the tree is built, because the tree builder
would put them on a macro tree that is balanced against the flops only
roughly. Afterwards each memory gets a ``BUFx12`` beside its clock pins, driven
from the trunk net two levels above the nearest ungated leaf buffer, so that
it is clocked about one stage ahead of its neighbours.

Repair runs ``repair_design``, then ``repair_timing -setup`` and
``repair_timing -hold`` with a hold margin of 10 ps, then detailed placement.
The memories' 50 ps hold at every input pin is most of the hold work.

All figures come from placement parasitics with the memories' typical view in
both corners, so they are estimates.

=================================  ========  ========  ========  ==========  =============
stage                              WNS ps    TNS ps    hold ps   hold bufs   instances
                                   (SS)      (SS)      (FF)
=================================  ========  ========  ========  ==========  =============
tree, memories on a leaf's net     -79.9     -5,468.9  -35.6     0           19,967
tree, memories two levels up       -82.3     -5,274.9  -21.3     0           19,967
repaired after the tree            -3.5      -5.2      +8.3      1,914       21,883
=================================  ========  ========  ========  ==========  =============

Hold at SS after repair is +27.2 ps. Area (report_design_area, with taps and
memories) goes from 4,059 um2 (55%) after placement to 4,153 um2 (56%) with
the tree and 4,294 um2 (58%) after repair. No slew, capacitance or fanout
violation is reported after either stage.

==========================  ======  ======
clock (ps)                  SS      FF
==========================  ======  ======
mean arrival at registers   234.9   135.1
earliest (a memory)         199.1   113.1
latest (a flop)             262.8   152.0
==========================  ======  ======

The tree has 609 cells: 337 buffers (221 leaf buffers on the ungated tree)
and 272 dummy loads that the builder adds for balance. The mean arrival
barely moves through repair (233.6 ps at SS, 134.4 ps at FF), and the top is
to be balanced against it.

What the runs decided
~~~~~~~~~~~~~~~~~~~~~

* In the first tree each memory's buffer was a sibling of the nearest leaf
  buffer, a ``BUFx8`` driving both clock pins of an accumulator (50 fF). It
  clocked the memory 37 ps after the flop that writes it, and hold at FF was
  -35.6 ps at the write data::

     35.0  152.4 ^ clkbuf_memory_3/Y (BUFx8_ASAP7_75t_L)
      5.1  157.4 ^ g_acc[0].u_acc.u_macro/wclk (fakeregfile_128x64)
     50.0  204.6   library hold time
            -35.6   slack (VIOLATED)

  With a ``BUFx12`` from two levels up, the memories are the earliest sinks,
  hold at FF is -21.3 ps and hold TNS falls from -14,971 ps to -8,863 ps. No
  path into or out of a memory is among the five worst setup paths after
  repair.
* The estimate of clock wires is skipped while the clock is ideal. The first
  report of the tree, read in a fresh session, gave an insertion of 140 ps at
  SS with 2.3 fF on the clock port. The stages now propagate the clock before
  estimating, and give 232 ps for the same database.
* Before repair, the worst setup paths run from ``scan_en`` through its
  ``BUFx2`` fanout tree into the clock gates' ``SE`` pins (-82.3 ps). After
  repair the worst is from ``lane_id[0]`` to ``staging_write_data[17]``
  (-3.5 ps), and two endpoints fail. ``lane_id`` is tied at the top but
  carries the 350 ps bus budget, and it selects the lane's 64 bits of every
  LOAD beat, so its paths are the first to fail. On the congested global
  route they fail by up to 74.8 ps.

Global route
~~~~~~~~~~~~

Global routing does not converge, and the overflow sits at the bus pins. The
first run, with the platform's layer adjustment of 0.25 on M2 to M5 (26 to 28%
of each layer taken by the grid and the adjustment), ran all 50 extra passes in
30 minutes. Its final figures were lost to a path error in the script (since
fixed), but the router only runs extra passes while overflow remains. A second run from the scratch area, at an
adjustment of 0.10 and with five passes allowed to end in congestion, gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              181645         56411           31.06%            10 /  1 / 2593
   M3              235769         96124           40.77%             1 / 13 / 3255
   M4              179417         35821           19.97%             8 /  1 / 1815
   M5              164120         23974           14.61%             0 /  9 / 2007
   Total           760951        212330           27.90%            19 / 24 / 9670

The lane as a whole uses 28% of its resources. Binned by 10 um, 9,600 of the
9,670 overflow lie in the south 20 um from x = 50 um to the east edge, which is
the bus pin window (662 pins in 28 um on M3 and M5) with the bus registers
behind it, under the accumulator stack. The fix belongs to the floorplan
(pin spacing or layers, the height of the south strip, or a lower placement
density there), so we have not changed it here. ``global_route.tcl`` now uses
an adjustment of 0.10 and allows ten passes. Through ``make pim_lane-grt`` it
took 6 minutes and stopped with ``GRT-0116`` and a total overflow of 9,671
(24 at the worst gcell), so ``5_1_global_route.odb`` is not written. Its own
test of the overflow total after a clean route has not run yet. On the
congested route of the scratch run, timing at SS was -74.8 ps WNS and -2,701 ps TNS, and hold at
FF +3.8 ps, with a mean clock arrival of 241.0 ps at SS and 139.2 ps at FF.

Not done yet
~~~~~~~~~~~~

* A global route without overflow, and timing on its wires. Detailed routing
  has not been started.
* Two setup endpoints at -3.5 and -1.7 ps after repair.
* Hold at FF with extracted wires, and the sign-off checks of the tree
  (clock slew, port skew). The mean arrival and the reference register
  that the constraints choose have not been compared with sign-off's.
* The 1,914 hold buffers have not been broken down by endpoint, and the
  hold delay cells (``HB*``) stay barred by the platform's ``*xp*`` rule.
