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
