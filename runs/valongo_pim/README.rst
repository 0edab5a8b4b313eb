Top level through placement
===========================

The top level ``valongo_pim`` is synthesized by ORFS with the eight lanes as
macros (LEF and slow Liberty from ``build/pim_lane/views``), then placed by our
own OpenROAD stages. Each stage reads the previous database and writes its own
under ``build/valongo_pim/``::

   make -f flow/valongo_pim.mk valongo_pim-place    # synthesis to 3_4_detail_place.odb
   make -f flow/valongo_pim.mk valongo_pim-check    # floorplan and scan targets
   make -f flow/valongo_pim.mk valongo_pim-image    # valongo_pim_placed.png

A stage reruns only when the hash of its inputs changes. Setting
``VALONGO_PIM_LANE_VIEWS`` points the flow at other lane views.

.. image:: valongo_pim_placed.png

Lanes are grey, flops blue, other cells green and the TSV keep-out red.

Floorplan
---------

The outline is derived from the lane's LEF in ``flow/valongo_pim/floorplan.tcl``.
With the interim lane of 76.302 x 101.52 um (the COLUMNS 6 views that were
delivered) the figures are:

=====================  ==================================================
item                   placed
=====================  ==================================================
die                    339.552 x 287.28 um (1.18:1)
lanes 0 to 3 (R0)      x = 2.016, 88.416, 174.816, 261.216, y = 175.64
lanes 4 to 7 (MX)      same x, y = 10.12
channels               10.098 um between lane columns
band                   y = 111.64 to 175.64 (64 um, centred)
keep-out               x = 93.184 to 133.184, y = 113.64 to 173.64
lane 1 and 5 window    x = 135.396 to 163.422
=====================  ==================================================

The column origin x0 follows from the pin window of the lane. With lane
width w, pitch p, window start s and east margin e, the die is
W = x0 + 3p + w + e wide and the keep-out ends at W/3 + 20. Keeping lane 1's
window 2 um clear of it needs x0 + p + s >= W/3 + 22, so
x0 >= (w + e + 66 - 3s) / 2. For this lane (w = 76.302, s = 46.98, e = 2) that
is 1.68 um, and the grid gives 2.016 um. The window then starts 0.21 um east of
the keep-out plus 2 um. The planned 72 um lane with its window from 42.7 um
needed 5.96 um.

Pins: read and write data bits alternate along the north edge east of the
keep-out, with the command group in the middle of that run and
``cmd_data[3:0]`` on either side of ``cmd_ready``. The AHB-Lite group is at the
middle of the south edge. Each core chain's scan pins sit below its lane's own
scan pins. East and west edges carry no pins.

Power: M1 and M2 rails, M5 to M7 straps that stop at the keep-out, and an M8
and M9 mesh that crosses it, with M9 as the supply pins. The lanes' M5 supply
pins are joined by the M6 straps over them.

Runs
----

All timing is at SS with ideal clocks and placement parasitics. Hold is
reported for completeness only, before any tree.

===  =====================  ==========  ========  ========  =========  =======  ========================================
run  lane views             stage       WNS (ps)  TNS (ps)  hold (ps)  cells    decided
===  =====================  ==========  ========  ========  =========  =======  ========================================
1    scratch 72 x 96        placed      -368.6    -5643     16.4       33,758   status counters mapped as ripple chains
2    scratch 72 x 96        placed      -7.2      -7.2      17.0       33,490   no adder map; FIFO and S1 in channels
3    scratch 72 x 96        placed      +2.8      0         18.0       33,490   band fence, repair after legalization
4    scratch 72 x 96        placed      +1.8      0         18.1       33,490   stations anchored, data pins east
5    interim lane, COL. 6   placed      +0.5      0         18.0       33,612   final settings, all targets pass
===  =====================  ==========  ========  ========  =========  =======  ========================================

The cell counts are standard cells after synthesis (the lanes excluded). The
design review expected about 20,000, and synthesis gives 33,600 with 11,830
flops, because the FIFO read selects, the merge FIFO and the port buffers are
larger than estimated. The limits plan 40,000.

Run 1. The worst paths ended on ``u_regs.u_status.tiles[30]`` and
``mac_ops[31]`` at -369 ps. The stock adder map had built each 32-bit counter
increment as a chain of 16 ``HAxp5`` cells with inverters (1.4 ns). With
``ADDER_MAP_FILE`` empty, ABC maps it with lookahead and the counters pass.

Run 2. Timing was nearly met, but the dispatch FIFO and the root station sat in
the channels between the north lanes (FIFO centre at y = 208 um). Their cells,
found by name, and the logic in front of their registers are now fenced into
the band during global placement only. A repair after legalization was added,
because three long-wire buffers inside lane 3 were moved out by legalization
and cost 30 ps on the merge FIFO's read select.

Run 3 and 4. The column stations were drawn toward the root station (column 3's
station spread from x = 205 to 313 um). Each column and drain station is now
set out under its lanes' pin window and held during global placement. With the
data pins over the west half, the FIFO and the root station settled west of the
keep-out. The data pins now run east of it, and the FIFO (centre x = 225),
root station (226), sequencer (246) and merge FIFO (196) sit in the band east of
the keep-out.

The opcode-to-ready cone (flag registers, 5:1 select and AND) was pulled into
the band by the sequencer and missed by 150 ps on a stand-in netlist. It is
moved into the north strip under the command pins after global placement. A
fence of that size made the placer diverge (GPL-0304).

Open
----

* Run 5 (``placed_timing.txt``): worst setup +0.53 ps on
  ``u_merge_fifo.out_data[412]``, TNS 0, check_placement clean, and every line
  of ``valongo_pim-check`` passes. The figures rest on the lane's interim
  Liberty and are estimates. The slack is thin, and the merge FIFO's read select
  (1,500 loads) is the path to watch after the tree.
* The north input and skid registers still spread into the channels between
  the north lanes, and the skid is not held to the north strip. Routing has
  not been tried, so channel congestion is unchecked.
* Hold, clock tree and the shift mode are not run at this stage.
