Valongo-PIM bus plan
====================

The top level moves three buses between the channel interface on the north
edge and the eight lanes. The broadcast bus carries read beats to the
operand and staging write registers of every lane. The command bus carries
one lane operation per cycle from the sequencer. The drain bus brings
accumulator words back to the write data pins. The broadcast and command
buses share one root station S1 in the band and one column station S2 under
each lane column, although synthesis kept the command register of column 3
alone (section Command bus). The drain bus has its own column stations and
the merge FIFO. A column station serves the lane above the band and the
mirrored lane below it, so both rows see the same stages and nearly the same
wire.

No bus passes through a lane. The lanes route only on M1 to M5, and the top
crosses them on M6 and M7 with no cell over a lane. Every top buffer sits in
the strips, the band or the channels between lane columns. The summary and
the plan's crossing widths are in Valongo-PIM specification, section Bus
plan. This note gives the stations by instance, where they sit, the routes
and the cycle counts.

Placed positions, layers, repeater pitch and routed lengths in this note are
those of the bus report of the routed build at 1140d91, taken on the top
database of the ``make signoff`` run at 1140d91
(``runs/valongo_pim/bus_report_1140d91.txt``). The report was written by the
script at 2ca9216, which has the pin rule described below.
``make valongo_pim-bus-report`` reads the routed top (``BUS_DB``, by default
``build/valongo_pim/final.odb``) and writes
``build/valongo_pim/reports/bus_report.txt``. A later build replaces the
figures by running the target again. The report fails when a station group
has no flops, a route reaches none of its ends, a net on a route or at a
crossing repeater has no routed wire, a crossing wire lies inside a lane's
obstruction or a top cell lies over a lane. It was seen to fail on the placed
database of the 124ca2e build (every route unrouted) and on a copy of its
routed one with a repeater moved onto lane 1 and an M4 segment added across
lane 5.

The lane abstract's bloated M5 obstruction runs to the lane's edge over the
lane's own edge pins, which are 1 um deep, so a wire that reaches such a pin
lies inside the obstruction by a few tens of nanometres. Up to 1140d91 the
report counted these as crossing wires inside a lane (21 to 23 from f8cdc40
on) although sign-off's drc passed. On the routed 1140d91 database every one
of them was read: each enters by 56 to 72 nm and ends on a pin of its own
net on that lane. From then on a crossing wire may enter a lane's
obstruction only where the part inside lies within a pin of its own net on
that lane. The changed rule was seen to fail on two copies of the 1140d91
database written by ``flow/valongo_pim/bus_report_bad.tcl``: one with an M5
path of a crossing net 20 um inside lane 5, and one with the same net's wire
at lane 0's ``op_code[1]`` pin carried 3 um into the lane, past the pin.

Floorplan
---------

The routes follow the measured floorplan of the top with the COLUMNS = 6
lane, 76.302 x 101.52 um. The report prints the die, the keep-out, the lane
boxes and the band-edge pin windows below.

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
     - north strip, x = 135.8 to 334.1
   * - 1
     - dispatch FIFO entry
     - ``u_dispatch_fifo.g_entry[0..3].entry_data``
     - 4 x 512
     - band, x = 137.9 to 334.3
   * - 2
     - root station S1
     - ``u_root_station.out_data``, ``out_valid``, ``out_kind``
     - 514
     - band, x = 141.8 to 335.6
   * - 3
     - column station S2
     - ``g_column[c].u_station.out_data``, ``out_valid``, ``out_kind``
     - 512 each, 533 at column 3
     - band, under window c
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

- S0 to the FIFO: down across the R0 row, over lanes 1 to 3 and the
  channels between them. The stage has no logic, only the wire and its
  fan-out to the four entries. M7 carries 29% of its routed length.
- FIFO to S1: inside the band. The head select is the only logic.
- S1 to S2: along the band. Column 2 is beside the root station, column 3
  lies east of it, and column 1 west of it and east of the keep-out. The
  router split the band run between M4 and M6 (to column 1, 30% M4 and
  25% M6).
- S2 to the lanes: a drop on M3 and M5 from the band to the window of the R0
  lane, and the same to the window of the MX lane. The longest net is
  93.5 um at column 0, 152.5 um at column 1 and 142.9 um at column 2. The
  south row needs no extra stage.

The routed lengths by layer are given in section Routed lengths.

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
     - ``g_column[3].u_station.out_code`` and the rest
     - 19
     - with column 3's beat register
   * - 3
     - lane operation register (E0)
     - ``u_laneN.mac_e0``, ``drain_e0``, ``first_e0``, ``element_e0``,
       ``group_e0``, ``staging_enable``, ``staging_write``,
       ``staging_address``, ``acc_read_enable``, ``acc_address_e0``,
       ``part_e0``
     - 27
     - in the lane

The command bus is 2 stages from S1 at every lane, so a segment and the
first operation of its sample reach every lane at the same edge E0.

The RTL gives every column station its own operation register, but the four
copies have the same inputs, and synthesis kept only column 3's. Columns 0
to 2 hold the 512 data flops alone. Column 3's 21 operation, valid and kind
flops drive those pins of all eight lanes, so the command no longer travels
with the broadcast. The longest net on the route from column 3 to the lanes
is 235.4 um. The stage count is unchanged, but that wire is about one and a
half times the longest drop from a column station to its own lanes
(152.5 um at column 1).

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
     - band, under window c, below the column station
   * - 2
     - merge FIFO entry
     - ``u_merge_fifo.g_entry[0..7].entry_data``
     - 8 x 512
     - band, x = 135.5 to 338.6
   * - 3
     - merge FIFO output register
     - ``u_merge_fifo.out_data``, ``out_valid``
     - 513
     - band, x = 139.3 to 335.3
   * - 4
     - write skid
     - ``u_wr_skid.wr_data``, ``spare_data``
     - 513, 512
     - north strip, x = 138.0 to 333.6

A DRAIN operation names one half of the lanes, so each drain station takes
one word per cycle and the merge FIFO writes a beat when all four stations
are valid. From a lane's drain register, a word reaches the merge FIFO's
output register after 3 stages and the ``wr`` pins after 4, or after 5 when
a low ``wr_ready`` parks it in ``spare_data``.

The drain words run east along the band to the merge FIFO, those of column 0
by the keep-out detour. Columns 1 to 3 reach the FIFO with nets of at most
115.4 um, column 0 with nets of up to 261.1 um. The 512-bit beat then climbs
across the R0 row to the skid, and ``in_ready`` comes back down beside it.
``in_ready`` is a register output, so the return wire starts at a flop.

Placed stations
---------------

The table gives the box and the centroid of each station's flops. Clock gates
are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - station
     - flops
     - x (um)
     - y (um)
     - centroid (um)
   * - S0, ``u_channel_if.beat_data``
     - 512
     - 135.756 to 334.098
     - 280.800 to 286.740
     - 236.543, 285.420
   * - dispatch FIFO entries
     - 2,084
     - 137.862 to 334.260
     - 150.390 to 173.610
     - 237.885, 162.048
   * - root station S1
     - 533
     - 141.804 to 335.556
     - 144.180 to 169.830
     - 239.516, 155.597
   * - sequencer
     - 79
     - 226.098 to 247.590
     - 145.800 to 174.420
     - 234.777, 163.499
   * - column station 0
     - 512
     - 49.032 to 74.682
     - 138.780 to 152.820
     - 61.815, 145.908
   * - column station 1
     - 512
     - 135.486 to 161.784
     - 134.460 to 157.410
     - 148.243, 146.170
   * - column station 2
     - 512
     - 221.832 to 248.076
     - 137.700 to 154.170
     - 234.704, 146.038
   * - column station 3
     - 533
     - 306.882 to 334.422
     - 136.890 to 154.170
     - 321.072, 145.763
   * - drain station 0
     - 129
     - 49.032 to 76.842
     - 135.270 to 139.050
     - 62.052, 137.255
   * - drain station 1
     - 129
     - 135.486 to 163.026
     - 130.140 to 139.050
     - 148.502, 136.230
   * - drain station 2
     - 129
     - 221.832 to 249.426
     - 134.460 to 139.050
     - 234.945, 136.636
   * - drain station 3
     - 129
     - 306.882 to 335.826
     - 133.650 to 138.510
     - 321.322, 135.842
   * - merge FIFO entries
     - 4,096
     - 135.486 to 338.580
     - 122.850 to 160.650
     - 228.691, 139.312
   * - merge FIFO output register
     - 513
     - 139.320 to 335.340
     - 125.010 to 167.400
     - 232.631, 142.508
   * - write skid
     - 1,026
     - 137.970 to 333.558
     - 278.370 to 286.470
     - 234.990, 282.237

The column and drain stations sit under their windows, and everything east of
the keep-out stays in the band or the north strip. The FIFOs and the root
station spread over most of the band's width east of the keep-out rather
than sitting beside each other.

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

The table gives the plan's counts. The flow gives a repeater to every signal
net of at most 24 pins whose driver and loads lie on opposite sides of the
keep-out: 664 nets from f8cdc40 on, the nets from the east to lanes 0 and
4's bus pins among them (642 at 124ca2e, which left those out).

At every second M6 track (128 nm) 331 wires take 42.4 um of the lane's
height, and the top's M6 straps over the lane (0.672 um in every 10.8 um)
add 2.6 um. These are the plan's figures for an M6 run.

Left to itself, global routing kept these wires in the lane edges next to
the band and overflowed there. Each crossing net therefore gets one
repeater (``column_0_crossing_*``, BUFx4 up to 5b2a5a4, BUFx6f from
f8cdc40) in the channel between columns 0 and 1, placed after global
placement. From f8cdc40 the rows stop 2.16 um short of the keep-out's east
and west edges and leave out the two 2 um slivers of band beside it: up to
5b2a5a4 repair put about 216 further repeaters of these nets in those
slivers, and the router then detoured round them
(``runs/valongo_pim/crossing.rst``). The repeaters alternate between the
north and the south lane row and are spaced evenly over the row's height,
so the runs over lanes 1 and 5 are spread over the whole lane instead of its
band edge. A bit thus runs from the root station up or down to its
repeater, west over lane 1 or 5, and on to the column 0 station in the band
west of the keep-out. The repeater adds no register stage.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - column 0 crossing, routed
     - figure
   * - repeaters
     - 663 (342 north, 321 south)
   * - repeater x
     - 83.376 to 83.916 um
   * - repeater centre y, north
     - 176.985 to 276.075 um, 342 rows
   * - repeater centre y, south
     - 11.475 to 110.565 um, 321 rows
   * - pitch between occupied rows
     - 0.270 to 0.540 um, mean 0.291 north, 0.310 south
   * - driver to repeater (x plus y)
     - 37.4 to 192.2 um, mean 96.9
   * - repeater to farthest load (x plus y)
     - 3.2 to 184.7 um, mean 111.5
   * - wire over lane 1
     - M7 7,571 um, M6 4,557 um, M3 1,465 um, M5 911 um
   * - wire over lane 5
     - M7 2,404 um, M6 4,155 um, M3 1,389 um, M5 919 um

On the routed f8cdc40 database the report counts 663 repeaters (342 north
from y = 176.985 to 276.345 um, 321 south from 11.475 to 110.565 um, all at
x = 83.376 to 83.916 um), driver to repeater 37.4 to 216.8 um (mean 97.5)
and repeater to farthest load 4.9 to 185.0 um (mean 110.4), with 3,997 um
of M6 and 8,017 um of M7 over lane 1. It fails there: 21 crossing wires
end 56 nm inside lane 1's M5 obstruction near its pin window (x = 157 to
158 um), although sign-off's drc passes on the same build. On the routed
b0a9abc database (``runs/valongo_pim/bus_report_b0a9abc.txt``) it counts 663
repeaters (342 north from y = 176.985 to 276.075 um, 321 south from 11.475
to 110.565 um, at x = 83.376 to 83.916 um), driver to repeater 37.4 to
208.2 um (mean 97.2) and repeater to farthest load 3.2 to 184.7 um (mean
111.5), with 4,673 um of M6 and 8,094 um of M7 over lane 1, finds no top
cell over a lane, and fails on 23 crossing wires inside a lane's M5
obstruction (lane 1 at its pin window, and lanes 0 and 4). Sign-off's drc
passes on that build too. On the routed dfde3a9 database, after the second
ECO round routed the whole die again
(``runs/valongo_pim/bus_report_dfde3a9.txt``), it counts the same 663
repeaters at the same rows, driver to repeater 37.4 to 192.2 um (mean
97.2) and repeater to farthest load 3.2 to 184.7 um (mean 111.5), with
4,615 um of M6 and 8,092 um of M7 over lane 1, finds no top cell over a
lane, and fails on the same 23 crossing wires. Sign-off's drc passes there
as well. The table above is that of the routed 1140d91 database, after the
slew stages moved six repeaters onto long nets and routed the nets beside
the keep-out's south edge again. The report finds no top cell over a lane
there, and with the pin rule above it passes, because the 23 wires enter a
lane's obstruction only within a pin of their own net on that lane.

The ASAP7 row is 0.27 um, so the repeaters fill one or two rows apart. Over
lane 1 the router took M7 for more of the run than M6, and over lane 5 it
took M6 for more than M7. The M3 and M5 wire over those lanes lies in the
edge strips that the lane abstract leaves open, and the report finds no
crossing wire inside a lane's obstruction away from the wire's own pins.

S1 to S2 at column 0 is the longest broadcast stage. Its longest net is
299.9 um, and the same net also lies on the route to column 1. The longest
net into a crossing repeater is 267.8 um. The longest net out of one is
261.1 um, and it carries a drain word from column 0 to the merge FIFO. The
stage is the path to watch in flat timing, together with the command net
from column 3 (section Command bus).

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
even at full pitch. These are plan figures. In the routed build the band
runs use M4 as much as M6 (section Routed lengths).

Routed lengths
--------------

The report follows each route from its start registers through buffers and
inverters (the lane's drain select also through gates) to the D pins of the
next station or to the lanes' ``bcast_*`` and ``op_*`` pins. It counts every
net on the way with all its branches, so a root station net that feeds four
columns counts in each of the four routes. Lengths are in um.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 12 10

   * - route
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
     - longest net
     - nets
   * - S0 to the dispatch FIFO
     - 3,700
     - 23,693
     - 7,658
     - 16,893
     - 5,427
     - 23,558
     - 80,929
     - 143.7
     - 1,864
   * - S1 to column 0
     - 25,739
     - 74,357
     - 55,265
     - 56,254
     - 53,176
     - 37,406
     - 302,198
     - 299.9
     - 3,136
   * - S1 to column 1
     - 10,727
     - 20,276
     - 37,078
     - 17,150
     - 31,187
     - 7,704
     - 124,122
     - 299.9
     - 1,676
   * - S1 to column 2
     - 8,950
     - 15,653
     - 37,837
     - 11,560
     - 33,394
     - 2,840
     - 110,234
     - 217.6
     - 1,529
   * - S1 to column 3
     - 6,292
     - 12,692
     - 28,754
     - 7,350
     - 23,316
     - 2,072
     - 80,476
     - 217.6
     - 1,355
   * - column 0 to lanes 0 and 4
     - 1,161
     - 17,753
     - 3,074
     - 13,685
     - 903
     - 1,882
     - 38,457
     - 93.5
     - 1,025
   * - column 1 to lanes 1 and 5
     - 2,453
     - 11,962
     - 5,850
     - 17,609
     - 2,916
     - 6,015
     - 46,806
     - 152.5
     - 1,028
   * - column 2 to lanes 2 and 6
     - 1,489
     - 10,528
     - 5,173
     - 18,384
     - 2,492
     - 6,536
     - 44,601
     - 142.9
     - 1,024
   * - column 3 to all lanes
     - 4,060
     - 11,121
     - 9,744
     - 21,182
     - 6,763
     - 10,855
     - 63,725
     - 235.4
     - 1,214
   * - crossing repeater inputs
     - 8,915
     - 25,445
     - 8,576
     - 11,849
     - 12,326
     - 9,635
     - 76,746
     - 267.8
     - 663
   * - crossing repeater outputs
     - 4,858
     - 23,205
     - 7,462
     - 22,551
     - 7,542
     - 14,225
     - 79,842
     - 261.1
     - 663
   * - drain 0 to the merge FIFO
     - 5,544
     - 10,727
     - 5,205
     - 5,662
     - 6,057
     - 7,852
     - 41,047
     - 261.1
     - 481

The lanes' drain pins reach their drain stations with nets of 47.3 um
(column 0) to 71.9 um (column 1). Drains 1 to 3 reach the merge FIFO with
5,254 to 8,462 um in all, mostly on M2 to M4, and a longest net of 79.0 to
115.4 um.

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
- Synthesis merged the column stations' operation registers into column 3's
  (section Command bus). A keep of one register per station (743a893)
  spread the clock tree and sent 125 nets round detours at global route,
  and was taken out at 4c25b4e, so on the b0a9abc route column 3's
  registers again drive 21 command ends at each of the other six lanes, as
  they still do on the 1140d91 route.
  Whether to keep the merge or to hold one register per column by another
  means is not decided.
- The column 0 stage from S1 to S2, the command net from column 3 and the
  drain return from column 0 have no timing of their own in this note. Flat
  timing with extracted parasitics gives them.
