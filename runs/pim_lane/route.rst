Lane routing runs
=================

These runs take the lane from its repaired clock tree (``4_2_cts_repair``)
through global and detailed routing. Timing is at SS and hold at FF, with
global-route parasitics and the memories' typical view in both corners, so
the figures are estimates until the extracted run below.

Global route overflow at the bus pins
-------------------------------------

The first global route left 9,671 overflow, nearly all of it in the south
20 um east of x = 50 um. Binned by 5 um, the router's congestion report
and the cell density of the placed lane gave::

   overflow (5 um bins)             cell density
   y\x   55    60    65    70       y\x   55    60    65    70
    10   52   253   856  1113        10   83%   93%   93%   90%
     5  353  1120  1489  1177         5   96%  102%   94%   98%
     0  461   919   840   403         0   79%   73%   81%   76%

The lane as a whole was at 58%, but the strip behind the pins was packed
to over 90%. Of the 1,914 hold buffers, 1,400 sat there, on the bus input
paths. The inputs had a minimum delay of 0 ps from the mean clock arrival,
so every input to a register behind a late gated clock needed 20 to 40 ps.

We made three changes:

* The bus inputs get a minimum delay of 25 ps. They come straight from the
  column station registers, whose clock-to-output at FF is about 30 ps
  (``DFFHQNx1``, 28 to 35 ps over the table's loads). Flat timing holds the
  top to it. Hold buffers fell from 1,914 to 867.
* ``lane_id`` is registered once in the lane. It is a strap, but it carried
  the 350 ps bus budget into the LOAD beat select, and its paths were the
  worst after the tree (-3.5 ps, -74.8 ps on the congested route).
* A partial placement blockage holds the strip behind the window (14 um
  tall, from 4 um west of the window to the east edge) to 55% of its area.
  An experiment with routability-driven placement alone left 504 overflow
  after three passes; the blockage left 5, and 0 in the stage's ten passes.

Detailed route at the pins
--------------------------

With the route clean, detailed routing stalled at the pins:

====================  ======  ======  ======  ======  ======  ======
iteration             0       1       2       3       5       9
====================  ======  ======  ======  ======  ======  ======
markers               9,947   4,507   4,400   3,504   3,383   3,171
====================  ======  ======  ======  ======  ======  ======

About five minutes an iteration on eight threads. The report at iteration
10 placed all 2,846 markers in y = 0 to 5.3 um between x = 50 and 75 um,
on M2 to M5 (1,213 end-of-line keep-out, 785 shorts, 300 spacing). Those
first 16 rows held 641 of the 662 port buffers, placed by ``buffer_ports``
after global placement and legalized against their pins at 96 to 98%.

We stopped the run, made the pins 1 um long so that they reach the first
row, put ``buffer_ports`` ahead of the timing-driven global placement so
that the buffers are spread under the strip's limit, and lowered the limit
to 45% to leave room for the hold buffers that come later. The first rows
then held 30 to 62%, and the markers fell quickly:

====================  ======  ======  ======  ======
iteration             0       1       2       3
====================  ======  ======  ======  ======
markers               6,859   1,345   1,057   301
====================  ======  ======  ======  ======

The 1 um pins alone, without the other two changes, gave 10,039, 3,834
and 3,696 in the first three iterations, so the buffers were the cause.

Repair on routed wires
----------------------

Global-route parasitics cost the multiply stage (E2 to E3, the gradient
register's fanout to all six columns) about 40 ps against the placement
estimate: -37.3 ps WNS and -901 ps TNS with ``scan_en`` held low. Setup and
hold repair inside an incremental global route brought it to +2.4 ps, with
70 cells swapped to LVT, 16 sized up and 22 hold buffers. The stage now
does this on every run.

Until this run the flow repaired and reported setup with ``scan_en`` free,
so the scan enable's 350 ps input budget at 1.111 ns set the worst path
(-82 ps before repair). Setup is now repaired and reported with
``scan_en`` held low, as functional sign-off holds it, and hold with it
free, so that the shift paths into SI keep their repair.

The route converged to 0 markers after 31 iterations (about 19 minutes on
ten threads). On the extracted route one endpoint missed setup by 0.3 ps
(``acc_address_e0[0]`` through the operand select's BUFx2 fanout tree to
``operand_e1[10]``), and hold was +7.3 ps.

ECO on the routed lane
----------------------

``eco.tcl`` reads the routed database and its own extraction, and swaps
RVT cells on the paths within 3 ps of failing to their LVT twins, which
have the same outline and pins, so no wire moves. One round swapped ten
cells and gave +17.8 ps. Two first attempts failed: a detailed route of the
touched nets on the routed database ended in a segmentation fault, and
``repair_timing`` limited to Vt swaps crashed in the same way, so the swap
is done by the script itself. A third attempt extracted parasitics in the
ECO session and saved that database, which lost the router's patches:
sign-off then found 7,992 min-area and 1,773 corner-spacing markers and five
wires missing from the GDS. Extraction now runs in its own session
(``extract.tcl``).

Sign-off
--------

``signoff run signoff/pim_lane.toml`` gives SIGNOFF PASS at 482b209
(``signoff_482b209.txt``):

==================  ==========  =========
figure              value       note
==================  ==========  =========
setup, func SS      +17.8 ps
hold, func SS       +7.1 ps     worst of every mode and corner
clock latency SS    200 ps      with the port's driver
clock skew          26 ps
utilization         57.8%       target 54 +/- 4
IR drop             0.315%      limit 0.5%
power               35.1 mW     26.1 mW memories (estimate)
==================  ==========  =========

A run on the route before the scan port buffers had failed on hold at SS
(-6.0 ps, ``scan_in`` straight to the first SI), hold in shift mode
(-19.2 ps, the bus inputs still had a 0 ps minimum there), missing port
buffers on ``scan_in`` and ``scan_out`` and an unread ``op_group[3]``. Each
was fixed in the flow or the constraints and the lane rebuilt.

The project's own checks on the routed lane at the same commit all pass::

   SCAN PASS chain 0: length 2676, not inverting, 8158 bits compared on clk
   PASS slvt_share: 0.0% SLVT of 20213 cells (at most 28%), LVT 5867, RVT 14346
   PASS insertion_ss: mean 173.2, earliest 138.1, latest 203.1 ps at SS, RC from final.spef
   PASS insertion_ff: mean 108.7, earliest 87.9, latest 127.0 ps at FF, RC from final.spef
   PASS utilization: 57.8% of 7366.7 um2 core (target 54 +/- 4)
   PASS bus_window: 662 bus pin centres from x = 46.989 to 74.997 um on the south edge

The insertion here leaves out the clock port's driver, as the timing views
do; sign-off's 200 ps includes it.
