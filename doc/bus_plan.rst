Valongo-PIM bus plan
====================

The top level moves three buses between the channel interface on the north
edge and the eight lanes. The broadcast bus carries read beats to the
operand and staging write registers of every lane. The command bus carries
one lane operation per cycle from the sequencer. The drain bus brings
accumulator words back to the write data pins. The broadcast and command
buses share one root station S1 in the band and one column station S2 under
each lane column. The drain bus has its own column stations and the merge
FIFO. A column station serves the lane above the band and the mirrored lane
below it, so both rows see the same stages and nearly the same wire.

No bus passes through a lane. The lanes route only on M1 to M5, and the top
crosses them on M6 and M7 with no cell over a lane. Every top buffer sits in
the strips, the band or the channels between lane columns. The summary and
the plan's crossing widths are in Valongo-PIM specification, section Bus
plan. This note gives the stations by instance, where they sit, the routes
and the cycle counts.

Floorplan
---------

The routes follow the measured floorplan of the top with the COLUMNS = 6
lane, 76.302 x 101.52 um.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - region
     - x (um)
     - y (um)
   * - die
     - 0 to 339.552
     - 0 to 287.28
   * - north strip, channel pins and their registers
     - 0 to 339.552
     - 277.16 to 287.28
   * - lanes 0 to 3 (R0)
     - 2.016, 88.416, 174.816, 261.216 (origins)
     - 175.64 to 277.16
   * - band
     - 0 to 339.552
     - 111.64 to 175.64
   * - TSV keep-out
     - 93.184 to 133.184
     - 113.64 to 173.64
   * - lanes 4 to 7 (MX)
     - same origins as the column
     - 10.12 to 111.64
   * - south strip
     - 0 to 339.552
     - 0 to 10.12

The 662 bus pins of a lane (390 on M3, 272 on M5) lie in one window on its
band edge, from x = 46.980 to 75.006 um in lane coordinates. The 19
operation pins are on M5 at 66.384 to 73.032 um and the drain pins at
63.180 to 74.574 um, and the broadcast data fills the whole window. The MX
orientation mirrors only y, so lane j + 4 has its window at the same x as
lane j, facing it across the band.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - column
     - lanes
     - bus pin window, x (um)
   * - 0
     - ``u_lane0`` (R0), ``u_lane4`` (MX)
     - 48.996 to 77.022
   * - 1
     - ``u_lane1``, ``u_lane5``
     - 135.396 to 163.422
   * - 2
     - ``u_lane2``, ``u_lane6``
     - 221.796 to 249.822
   * - 3
     - ``u_lane3``, ``u_lane7``
     - 308.196 to 336.222

Column 1's window starts 2.2 um east of the keep-out, so columns 1 to 3
are reached along the band. Column 0 lies beyond the keep-out, and its
wires take the detour described in section Keep-out.

Broadcast bus
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 34 10 26

   * - stage
     - register
     - instance
     - bits
     - placed
   * - S0
     - north input register
     - ``u_channel_if.beat_data``
     - 512
     - north strip, beside the ``rd_data`` pins (x = 135.2 to 337.6)
   * - 1
     - dispatch FIFO entry
     - ``u_dispatch_fifo.g_entry[0..3].entry_data``
     - 4 x 512
     - band, east of the keep-out
   * - 2
     - root station S1
     - ``u_root_station.out_data``, ``out_valid``, ``out_kind``
     - 514
     - band, beside the FIFO
   * - 3
     - column station S2
     - ``g_column[c].u_station.out_data``, ``out_valid``, ``out_kind``
     - 514 each
     - band middle, under window c
   * - 4
     - lane operand register
     - ``u_laneN.operand``, ``u_laneN.staging_write_data``
     - 512, 64
     - in the lane, behind its bus pins

The lane has two operand registers, both at E0 and both behind clock gates.
``operand`` takes the whole beat of an ACT (``bcast_valid`` and
``bcast_kind`` both high), and ``staging_write_data`` takes the lane's 64-bit
slice of a LOAD beat. Both end the broadcast and both are counted.

Only the 512 data bits start at S0. The valid and kind bits are issued by
the sequencer as the head entry leaves the FIFO, so they join the beat at
S1. A segment may wait in its FIFO entry for its sample, which adds cycles
but no register stage.

The routes are as follows.

- S0 to the FIFO: 512 wires down on M7 across the R0 row, over lanes 1 to 3
  and the channels between them. The stage has no logic, only the wire and
  its fan-out to the four entries.
- FIFO to S1: inside the band. The head select is the only logic.
- S1 to S2: M6 along the band. Column 2 is beside the root station, column 3
  lies east of it, and column 1 west of it and east of the keep-out.
- S2 to the lanes: a drop on M3 and M5 of about 32 um from the band middle
  to the window of the R0 lane, and the same to the window of the MX lane.
  The south row therefore needs no extra stage and no longer wire.

Command bus
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 8 18

   * - stage
     - register
     - instance
     - bits
     - placed
   * - source
     - sequencer state
     - ``u_sequencer`` (``op_*`` are decoded from its state)
     - 19
     - band, east of the keep-out
   * - 1
     - S1 operation register
     - ``u_root_station.out_code``, ``out_row``, ``out_group``,
       ``out_sample``, ``out_first``, ``out_half``, ``out_part``
     - 19
     - band, beside the sequencer
   * - 2
     - S2 operation register
     - ``g_column[c].u_station.out_code`` and the rest
     - 19 each
     - with the column's beat register
   * - 3
     - lane operation register (E0)
     - ``u_laneN.mac_e0``, ``drain_e0``, ``first_e0``, ``element_e0``,
       ``group_e0``, ``staging_enable``, ``staging_write``,
       ``staging_address``, ``acc_read_enable``, ``acc_address_e0``,
       ``part_e0``
     - 27
     - in the lane

The command bus is 2 stages from S1 at every lane. It travels in the same
bundles as the broadcast, so a segment and the first operation of its
sample reach every lane at the same edge E0.

Three single wires go to each lane's far edge rather than its bus window.
``lane_rst_n[c]`` comes from the second stage of ``u_reset_pipe`` and feeds
both lanes of column c, ``lane_id`` is tied at the top, and ``clk`` comes
from the top's tree. They cross the lane on M7 to reach the far edge.

Drain bus
---------

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 10 20

   * - stage
     - register
     - instance
     - bits
     - placed
   * - lane
     - lane drain register (E2)
     - ``u_laneN.drain_data``, ``drain_valid``
     - 129
     - in the lane, behind its bus pins
   * - 1
     - column drain station
     - ``g_drain[c].u_drain_station.out_data``, ``out_valid``
     - 129 each
     - band, under window c, beside the column station
   * - 2
     - merge FIFO entry
     - ``u_merge_fifo.g_entry[0..7].entry_data``
     - 8 x 512
     - band, east of the keep-out
   * - 3
     - merge FIFO output register
     - ``u_merge_fifo.out_data``, ``out_valid``
     - 513
     - band, with the merge FIFO
   * - 4
     - write skid
     - ``u_wr_skid.wr_data``, ``spare_data``
     - 513, 512
     - north strip, beside the ``wr_data`` pins

A DRAIN operation names one half of the lanes, so each drain station takes
one word per cycle and the merge FIFO writes a beat when all four stations
are valid. From a lane's drain register, a word reaches the merge FIFO's
output register after 3 stages and the ``wr`` pins after 4, or after 5 when
a low ``wr_ready`` parks it in ``spare_data``.

The drain words run east on M6 along the band to the merge FIFO, those of
column 0 by the keep-out detour. The 512-bit beat then climbs on M7 across
the R0 row to the skid, and ``in_ready`` comes back down beside it.
``in_ready`` is a register output, so the return wire starts at a flop.

Keep-out
--------

The keep-out leaves only 2 um of the band above and below it, which is 15
M6 wires at every second track. The column 0 buses do not fit there, and
they must not feed through a lane either. They therefore leave the band east
of the keep-out, climb on M7 onto lane 1 or lane 5, run west on M6 over
that lane's band side, and drop back into the band west of the keep-out,
where the column 0 stations sit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - wires to and from column 0
     - count
     - split
   * - broadcast and command, S1 to S2
     - 533
     - half over lane 1, half over lane 5
   * - drain, column 0 station to the merge FIFO
     - 129
     - with the broadcast
   * - total
     - 662
     - 331 over each lane

At every second M6 track (128 nm) 331 wires take 42.4 um of the lane's
height, and the top's M6 straps over the lane (0.672 um in every 10.8 um)
add 2.6 um. The M6 run over the lane is about 44 um long, from the band
east of the keep-out to the channel or band west of it. With the two M7
jogs the unbuffered length over the lane is at most about 135 um, because
no buffer may sit over a lane.

Left to itself, global routing kept these wires in the lane edges next to
the band and overflowed there. Each crossing net therefore gets one
BUFx4 repeater (``column_0_crossing_*``) in the channel between columns 0
and 1, placed after global placement. The repeaters alternate between the
north and the south lane row and are spaced evenly over the row's height,
so the M6 runs over lanes 1 and 5 are spread over the whole lane instead
of its band edge. A broadcast bit thus runs from the root station up or
down on M7, west on M6 to its repeater, and on to the column 0 station in
the band west of the keep-out. The repeater adds no register stage.

S1 to S2 at column 0 is the longest stage of any bus: about 163 um from the
root station to the column 0 window along the band, plus the detour. It is
the path to watch in flat timing.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - crossing
     - wires
     - layer
     - supply
   * - north strip to band over the R0 row: S0 beats (512), ``beat_valid``,
       the command register (26), the ready flags (5), the merge beat
       (513) and ``in_ready``
     - 1,058
     - M7
     - 1,478 at every second track over x = 135.2 to 337.6, after the M7
       straps (6.5%)
   * - band, root to columns 0 and 1: broadcast and command (533) and two
       drain words (258)
     - 791
     - M6
     - 938 at full pitch in the 64 um band, after the M6 straps (6.2%)
   * - over lane 1 and over lane 5, around the keep-out
     - 331 each
     - M6
     - 42.4 um of lane height at every second track

The north crossing uses 72% of the M7 supply over its run. The band from the
root station west to column 1 is the tightest, at 84% of its M6 tracks
even at full pitch, so the drain words may have to move to M4 where the band
cells leave room. Routing has not been tried yet, and these are plan
figures.

Cycle counts
------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - bus
     - from, to
     - stages
     - lanes
   * - broadcast
     - S0 to the lane operand registers
     - 4
     - every lane
   * - command
     - S1 to the lane operation register
     - 2
     - every lane
   * - drain
     - lane drain register to the merge FIFO's output register
     - 3
     - every lane

``make bus-stages`` counts the broadcast stages in the flat gate-level
design, from the top netlist and the lane netlist (``BUS_TOP_NETLIST`` and
``BUS_LANE_NETLIST``, by default the routed ``final.v`` of each level). It
fails unless every lane reports exactly one count and that count is at most
4. It follows these rules.

- The start registers are the first registers that the ``rd_*`` and
  ``cmd_*`` input ports reach through combinational cells.
- The end registers are ``operand[*]`` and ``staging_write_data[*]`` inside
  each of ``u_lane0`` to ``u_lane7``.
- A stage is a flop, latch or memory, known from the ff, latch or memory
  groups of its Liberty. Paths run through data pins only. The scan pins SE
  and SI are left out, because ``scan_en`` is low in functional mode.
- Buffers and other combinational cells are transparent. A clock gate is
  not a stage, and a path that reaches its enable ends there.
- A register in a loop, with itself or with others, holds state and is not
  a bus stage. Paths through it are not counted. The only one next to a bus
  register is ``u_dispatch_fifo.read_pointer``, which selects the FIFO head.
- It fails on a line it can't parse, an unknown cell, a missing lane, no
  start or end registers, or an end register that no start reaches.

On the synthesized netlists of both levels it reports 4 at all eight lanes,
with 576 end registers in each. It has not yet run on the routed flat
netlist. The command and drain counts above follow from the RTL and are not
checked by the script.

Open
----

- The north input registers and the skid still spread into the channels
  between the north lanes at placement, and the skid is not held to the
  north strip (Valongo-PIM top level through placement, section Open). Both
  lengthen the M7 crossing of their stage.
- The crossing capacities are plan figures until the top is routed.
- The column 0 stage from S1 to S2 and the drain return from column 0 have
  no timing yet. Flat timing with extracted parasitics will give it.
