Valongo-PIM specification
=========================

Valongo-PIM computes weight gradients beside one HBM4 channel on the logic
base die. For a layer with output gradients dY and activations X it forms
dW = dY^T X, reading both operands from the channel's read data and writing
the finished FP32 tile back over the channel's write data. Because the
product is formed next to the banks, the operands travel only between the
DRAM and the base die, and the host sees commands and the finished tile in
memory. One block serves one channel, and a base die carries 32 of them.

The block runs at the channel rate. Its 64 DQ at 7.2 Gb/s deserialize to one
512-bit beat per cycle of ``clk`` (900 MHz, 1.111 ns). The design has two
levels. The top level ``valongo_pim`` holds the channel interface, the tile
sequencer, the buses, the drain merge and an AHB-Lite register slave on the
fabric clock ``hclk``. It contains eight instances ``u_lane0`` to
``u_lane7`` of the hardened lane ``pim_lane``, each with its own gradient
staging, MAC columns and accumulators. Every lane retires one
multiply-accumulate per column per cycle, so the block does 32 per cycle at
the planned four columns.

The ports, commands, registers and every bit of the arithmetic are specified
in Valongo-PIM interface, and this note does not repeat them.

Tile computation
----------------

A tile is one lane's share of dW. Lane L owns R output rows (R = 1 to 16)
and all 32 elements of an activation segment, so one tile of the block
covers 8R rows by 32 columns of dW.

- The gradient staging of a lane holds dY[n][r] for up to 64 samples n and
  16 rows r, at element address 16n + r. A LOAD writes it once from one open
  DRAM row, and every activation segment of the batch reuses it.
- An ACT carries one activation segment X[n], 32 BF16 values in one beat.
  The segment is broadcast to all lanes and held in each lane's operand
  register for the whole sample.
- Column c of a lane computes
  acc[r][COLUMNS g + c] += dY[n][r] X[n][COLUMNS g + c] for the groups
  g = 0 to G - 1. The loop order is sample, then row, then group, so an
  accumulator entry is revisited every R G cycles.
- When R G is below 8 the sequencer pads each sample with idle operations,
  so no entry is revisited in fewer than 8 cycles.

The product of two BF16 values is exact in FP32, and the add rounds to
nearest even. Subnormals are flushed to zero and NaNs are canonical. The
exact rules are in Valongo-PIM interface, section Tile arithmetic, and the
reference model fixes every bit.

COLUMNS, the number of MAC columns per lane, is the one sizing parameter.
It lives in the package ``pim_pkg`` that both levels read and is never
overridden from the top. The derived sizes are in section Size estimates.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - level
     - unit
     - content
   * - top
     - channel interface
     - North input registers for ``rd`` and ``cmd``, a two-entry output skid
       for ``wr``, the per-opcode ready flags
   * - top
     - dispatch FIFO
     - Four 512-bit entries of activation segments, counted by credits
   * - top
     - tile sequencer
     - Command queue, the LOAD, RUN, ACT and DRAIN state machines, one lane
       operation per cycle, drain credits
   * - top
     - broadcast stations
     - Root station S1 and one column station S2 under each lane column,
       carrying the beat and the operation word
   * - top
     - drain merge
     - Four column drain stations and an 8-entry 512-bit merge FIFO that
       passes one beat of four lanes per cycle
   * - top
     - status
     - Sticky error bits and the MAC, stall and tile counters, all on
       ``clk``
   * - top
     - register slave
     - AHB-Lite on ``hclk``, reaching the ``clk`` registers through a request
       and acknowledge snapshot
   * - lane
     - operand capture
     - 512-bit operand register, loaded from the broadcast on the first
       operation of a sample
   * - lane
     - gradient staging
     - One ``fakeram_256x64``, written with the lane's 64-bit slice of each
       LOAD beat (selected by ``lane_id``)
   * - lane
     - MAC columns
     - COLUMNS columns, each a BF16 multiplier and a pipelined FP32 adder
   * - lane
     - accumulator
     - COLUMNS / 2 ``fakeregfile_128x64``, macro m holding columns 2m and
       2m + 1 at word address r G + g
   * - lane
     - drain port
     - 128-bit drain register, loaded with one part of an accumulator word

Every macro sits behind a wrapper module, and so do the clock gates and the
synchronizers.

Command flow
------------

The channel controller drives the block with 64-bit commands on ``cmd`` and
delivers read beats on ``rd`` for the accepted commands, in the order they
were accepted. A typical pass over one batch runs as follows.

#. LOAD moves B beats of dY into the staging of all lanes. Lane j takes
   bits 64j + 63 to 64j of each beat.
#. RUN starts a tile of R rows over N samples, either overwriting the
   accumulators with the first sample (clear) or accumulating onto them.
#. N ACTs each bring one segment. An ACT takes a dispatch credit when it is
   accepted, and the sequencer starts a sample when its segment is in the
   dispatch FIFO.
#. DRAIN reads rows 0 to R - 1 of every lane out over ``wr``, in 16R beats
   at COLUMNS = 4.

Each opcode has its own registered ready flag, and ``cmd_ready`` is the flag
that the opcode bits select. A command is never held back by a condition of
another type. A LOAD, RUN or DRAIN offered while a RUN still expects samples could
only become legal after ACTs queued behind it, so it is taken at once,
flagged and has no effect. The same holds for a surplus ACT, whose beat is
then discarded in order. The acceptance table and the ordering rules are in
Valongo-PIM interface, sections Command acceptance, Read beats and Ordering
where requests meet.

The read valid drops at every DRAM row switch. When the next segment of a
running tile has not arrived, the sequencer sends no MAC operation, so all
eight lanes stall in the same cycle. Operations already sent complete in
the lanes, and no update is lost or repeated. A gap is hidden entirely when
the dispatch FIFO still holds work, which is up to four samples of 8R
cycles, or 512 cycles for a 16-row tile.

Accumulator loop
----------------

The loop from the accumulator read through the FP32 add to the write-back
must close within the 8-cycle revisit distance. An operation reaches the
lane's operation register at edge E0. The next operation on the same entry
reaches that register at E8 at the earliest and reads the macro at E9.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - edge
     - at the edge
     - in the cycle that follows
   * - E0
     - operation register, accumulator and staging read addresses registered
       at the macro pins
     - address wires to the macros
   * - E1
     - accumulator and staging macros clocked for the read
     - macro access of 218 ps plus the 10% derate, operand X selected 8:1
       per column
   * - E2
     - read data and the selected X registered
     - BF16 mantissa multiply
   * - E3
     - product registered
     - exponent compare and swap
   * - E4
     - swapped operands registered
     - alignment shift
   * - E5
     - aligned operands registered
     - 25-bit add and leading-zero count
   * - E6
     - sum registered
     - normalize and round into the macro write-data pins
   * - E7
     - accumulator macros clocked for the write
     - slack
   * - E8
     - last edge at which the write may be taken
     -

The write at E7 is two edges ahead of the next read at E9, so a read and a
write of one address never meet in one cycle and no bypass is needed. The
stall does not change this. A missing segment only removes operations from
the stream, and the lane pipeline keeps running, so every update already sent
completes at its own E7 and the distance to the next one only grows.

The access stage has 1,111 - 33 - 240 = 838 ps for the wire to the read
data register and its setup. The last stage feeds the macro's write-data
pins from the rounding logic and has 1,111 - 33 - 50 = 1,028 ps, after the
macro's 50 ps setup. If that stage does not close, a register can be added
before the write, which moves the write to E8 and uses the one edge of
slack.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 32 20 14 10 10 14

   * - macro
     - kit cell
     - size (um)
     - per lane
     - total
     - IR power
   * - gradient staging, single port, 256 x 64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 8
     - 2.5 mW
   * - accumulator, 1R1W, 128 x 64
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 16
     - 2.0 mW

All 24 macros are in the lanes, and the top has none. The kit gives both
cells as typical views only, at 0.7 V and 25 C, with a fixed 218 ps read
access, 50 ps setup and 50 ps hold. We derate their timing by 10% at the
slow corner, and every figure that rests on these views is an estimate. The
kit has no usable simulation model for them, so the project writes its own
behavioural models behind the wrappers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - clock
     - period
     - pin
     - domain
   * - ``clk``
     - 1.111 ns
     - north edge
     - Channel interface, sequencer, stations, drain merge, status and
       counters, all lanes
   * - ``hclk``
     - 2.222 ns
     - south edge
     - AHB-Lite register slave and the ``hclk`` end of each crossing

The two clocks are asynchronous to each other. The only paths between them
are the register slave's request and acknowledge handshakes and the reset
synchronizers, and each passes through a two-flop synchronizer in the
receiving domain. The data of a crossing is held stable by its handshake
while the request is synchronized, so it needs only a bound on its delay,
not a timing check against the other clock.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - setting
   * - ``func``
     - ``clk`` at 1.111 ns, ``hclk`` at 2.222 ns, ``scan_en`` low
   * - ``shift``
     - ``clk`` and ``hclk`` both at 10 ns, ``scan_en`` held high

The top builds one clock tree for ``clk``. It drives the clock pins of the
eight lanes, whose own insertion delay comes from the lane's timing model,
and the registers of the top. The column stations and the lane port
registers are the skew-critical sinks, because the lane budgets below assume
the same clock arrival at both ends of every lane port.

Resets
------

``rst_n`` resets the core and ``hresetn`` resets the fabric side. Both may
be asserted asynchronously and are deasserted synchronously to their own
clock by the system, as AMBA requires of HRESETn. Inside its own domain each
reset is used as a synchronous reset with no synchronizer. A transfer in the
first cycle after the reset is therefore captured, and no ASAP7 flop needs
an asynchronous reset.

- ``cmd_ready`` and ``wr_valid`` are ANDed with ``rst_n``, and the AHB
  address-phase capture with ``hresetn``, so no transfer completes at an
  edge at which its domain is in reset.
- The core reset reaches every lane through the same two-stage pipeline, so
  all lanes leave reset in one cycle. ``cmd_ready`` stays low until they
  have.
- Each reset also reaches the other domain's end of every crossing through a
  two-flop synchronizer, so a reset of either domain returns every handshake
  to idle.
- While the synchronized core reset is active on ``hclk``, every access to a
  ``clk`` register, waiting or new, ends with the two-cycle ERROR response.
  The logic that does this is outside the crossing's reset.

What each reset does alone is given in Valongo-PIM interface, section
Resets, together with the minimum lengths. Those lengths come from the
needs below.

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - need
     - reset
     - length
   * - every flop of the own domain, reset at a clock edge
     - either
     - 1 cycle of its own clock
   * - station and FIFO valid bits of the broadcast and drain
     - ``rst_n``
     - 1 ``clk`` cycle
   * - two-stage lane reset pipeline, then one edge in the lanes
     - ``rst_n``
     - 3 ``clk`` cycles
   * - two-flop synchronizer at the ``hclk`` end, one cycle for the unknown
       phase, one edge to act
     - ``rst_n``
     - 4 ``hclk`` cycles
   * - two-flop synchronizer at the ``clk`` end, one cycle for the unknown
       phase, one edge to act
     - ``hresetn``
     - 4 ``clk`` cycles

The longest need is the core reset's 4 ``hclk`` cycles, 8.9 ns, which is 8
``clk`` cycles at the nominal periods. We give both resets the same minimum
of 8 ``clk`` cycles and 4 ``hclk`` cycles. Stating it in both clocks keeps it
valid for any ratio of the two, and one rule for both resets keeps the
system's reset controller and the testbench simple. It leaves every ``clk``
need at least four cycles of margin.

Floorplan
---------

Every size, area and position in this section and in section Size estimates
is a plan figure. The first placement replaces them with measured ones, the
outline is fixed at RTL freeze, and the run records give the measured
figures.

The die is a rectangle of about 322 x 276 um, wider than tall. The channel
pins are on the north edge and the AHB and scan pins on the south edge. The
east and west edges abut the blocks of the neighbouring channels and carry
no pins.

- A north strip 8 um tall holds the channel pins and their registers,
  including the wr skid and the ready flags.
- A south strip of the same height holds the register slave and the scan
  pins.
- A band 64 um tall across the middle holds the TSV keep-out, the dispatch
  FIFO, the sequencer, the root station and drain merge (at the band's
  centre, east of the keep-out) and one column station under each lane
  column.
- Lanes 0 to 3 sit in a row above the band in orientation R0, and lanes 4
  to 7 below it in MX. Lane j and lane j + 4 share column j and its column
  station. Both rows thus face the band with the same lane edge.
- The channels between lane columns are 10 um wide and hold only top
  buffers and clock cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x (um)
     - y (um)
   * - south strip
     - 0 to 322
     - 0 to 8
   * - lanes 4 to 7 (MX)
     - columns below
     - 10 to 106
   * - band
     - 0 to 322
     - 106 to 170
   * - TSV keep-out
     - 87.3 to 127.3
     - 108 to 168
   * - lanes 0 to 3 (R0)
     - columns below
     - 170 to 266
   * - north strip
     - 0 to 322
     - 268 to 276
   * - lane columns 0, 1, 2, 3
     - 4 to 76, 86 to 158, 168 to 240, 250 to 322
     -

The TSV keep-out is the stack's power TSV field, 40 x 60 um, centred one
third of the way in from the west edge (x = 107.3 um) at mid-height. It gets
a hard placement blockage and routing blockages on M1 to M7, and only the
M8 and M9 power straps cross it. It lies in the band below lane 1 and above
lane 5, 2 um from each lane row.

Inside a lane, the bus pins (662 of them, on M3 and M5) are grouped in the
east part of the edge that faces the band. The clock, reset, ``lane_id``
and scan pins go on the far edge. The operand register and drain register
sit at the bus pins, and the MAC columns fill the middle. The staging macro
is on the west side in orientation MY and the two accumulator macros are
stacked on the east side in R0, so that the M4 pin edges of all three face
the columns.

Pin window
~~~~~~~~~~

The keep-out lies under the west part of the band edge of lanes 1 and 5,
and their pin group must stay clear of it by 2 um. With a lane width w, a
west margin x0 to the first column and an east margin e after the last, the
die is W = x0 + 4w + 30 + e wide, lane 1 ends at x0 + 2w + 10, and the
keep-out with its clearance ends at W / 3 + 22. The clear window on lane 1
is therefore::

   window = 2/3 (x0 + w) - e / 3 - 22 um.

A bus pin takes every second track of M3 (72 nm) or M5 (96 nm), so 28 um
holds 388 + 291 = 679 pins, enough for the 662 bus pins of the lane. At
w = 72 um the window is 28.7 um with x0 = 4 um and e = 0, which puts the
last column flush with the east edge. With the columns flush at the west
edge (x0 = 0) it would be 26.0 um and fail. A wider measured lane widens the
window by 2/3 um per um, and a narrower one closes it. An east margin e
costs a third of its width and needs x0 raised by e / 2 to keep the window.
The floorplan check in CI holds the window at the placed lane width.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 5f5179b, its last change, and the outlines
below are measured on the lane that was routed and signed off from it.
They replace the plan figures above as limits for later runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - frozen value
   * - lane outline
     - 76.302 x 101.52 um
   * - lane utilization
     - 57.8% (target 54%, inside the 4 points that the target check allows)
   * - die outline
     - 339.552 x 287.28 um (1.18:1)
   * - lane origins
     - x = 2.016, 88.416, 174.816, 261.216 um, y = 175.64 um (R0) and
       10.12 um (MX)
   * - channels between lane columns
     - 10.098 um

Bus plan
--------

No bus feeds through a lane. The lanes route only up to M5, so the top
crosses them on M6 (horizontal) and M7 (vertical), and every top buffer
sits in the strips, the band or the channels.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 12 32

   * - bus
     - width
     - register stages
     - cycles
     - layers
   * - broadcast
     - 514
     - north input register S0, dispatch FIFO entry, root station S1, column
       station S2, lane operand register
     - 4 from S0, at every lane
     - M7 down across the R0 row over lanes 1 and 2, M6 along the band, M6
       over lanes 1 and 5 to pass the keep-out
   * - command
     - 19
     - sequencer into S1, S2, lane operation register
     - 2 from S1
     - with the broadcast
   * - drain
     - 129 per lane, 513 merged
     - lane drain register, column drain station, merge FIFO, north skid,
       ``wr`` pins
     - 3 to the skid
     - M6 in the band, M7 up across the R0 row over lanes 2 and 3

The broadcast and the command bus share S1 and S2, so a segment and the
first operation of its sample reach every lane's registers at the same edge
E0. A segment may wait in its FIFO entry for its sample to start, which adds
cycles but no register stage. Gradient beats of a LOAD take the same
stations, since the dispatch FIFO holds no segment whenever a LOAD is legal.

Every lane sees exactly 4 register stages from the north input register to
its operand register, because every column has one station and both lanes
of a column take their inputs from it. A script counts these stages in the
routed flat netlist and must report 4 at all eight lanes.

The band and the R0 row carry the widest crossings.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - crossing
     - wires
     - layer
     - width at full pitch
   * - north strip to band, broadcast, command, drain and ``wr_ready``
     - about 1,100
     - M7
     - 70 um of the R0 row
   * - root to columns 0 and 1, broadcast plus two drain words
     - about 790
     - M6
     - 51 um of band or lane height
   * - past the keep-out to column 0
     - about 660
     - M6
     - 42 um over lanes 1 and 5

At every second track the north crossing takes 141 um, which fits over
lanes 1 to 3. The band has only 2 um above and below the keep-out, so the
wires to column 0 leave the band east of it, cross lane 1 or lane 5 on M6
and drop back into the band in the channel west of it.

The stations by instance, their places on the measured floorplan, the route
around the keep-out and the stage count check are in the Valongo-PIM bus plan.
``make bus-stages`` runs the count.

Budgets
-------

Timing is closed at SS, 0.63 V, 100 C for setup and at FF for hold, with 5%
OCV in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - setup uncertainty
     - 33 ps on ``clk``, 67 ps on ``hclk``, 300 ps in ``shift`` (3% of
       each period)
   * - hold uncertainty
     - 8 ps
   * - cell and wire derate
     - 5% OCV
   * - SRAM timing derate
     - 10% on the typical views (218 ps access taken as 240 ps)

The macros ask for 50 ps of hold at their address and data pins, far more
than a flop, so the registers that drive them get delay cells where the
wire alone is short.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - path
     - external
     - internal budget
   * - north input to its first register
     - 400 ps input delay
     - 1,111 - 400 - 33 = 678 ps
   * - north register to output
     - 450 ps output delay
     - 1,111 - 450 - 33 = 628 ps
   * - ``cmd_data[3:0]`` or ``rst_n`` to ``cmd_ready``, ``rst_n`` to
       ``wr_valid``
     - both
     - 1,111 - 400 - 450 - 33 = 228 ps
   * - AHB input to register
     - 1,000 ps input delay
     - 2,222 - 1,000 - 67 = 1,155 ps
   * - AHB register to output
     - 1,000 ps output delay
     - 1,155 ps
   * - lane input to its first register
     - 350 ps (first cut)
     - 1,111 - 350 - 33 = 728 ps
   * - lane register to output
     - 350 ps (first cut)
     - 728 ps

The north budgets leave the pin wire only a few microns, so every north
register sits beside its pin. The 228 ps paths are the only combinational
paths through the block. The opcode pins, ``rst_n``, ``cmd_ready`` and
``wr_valid`` are placed together, and the ready flags are registered next to
them. An AHB input-to-output path would have only 155 ps, so ``hreadyout``,
``hresp`` and ``hrdata`` come from registers.

The lane port budget gives the top 350 ps on each side for the station
register, the wire across the gap and the lane pin, and the lane the other
728 ps. It is rebudgeted once from flat timing.

The bus inputs of the lane (``bcast_*`` and ``op_*``) also have a minimum
delay of 25 ps from the mean clock arrival, in both modes. They come straight
from the column station registers, whose clock-to-output at FF is about
30 ps, so the top gives this without delay cells. With a minimum of 0 ps the
lane needed about 1,400 hold buffers on these inputs, which crowded the rows
behind the bus pins until the route failed there. ``lane_id`` is a strap and
is registered once inside the lane.

FIFOs and credits
~~~~~~~~~~~~~~~~~

The merge FIFO is sized to the drain credit loop. The sequencer sends a
DRAIN operation only with a free credit, and the loop has these stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register loaded
   * - 1
     - root station S1 (operation sent)
   * - 2
     - column station S2
   * - 3
     - lane operation register (E0)
   * - 4
     - accumulator macros read (E1)
   * - 5
     - lane drain register (E2)
   * - 6
     - column drain station
   * - 7
     - merge FIFO entry
   * - 8
     - beat moved to the skid, credit back at the sequencer

An operation sent at edge 8 can use the credit that the first one
returned. At one beat per cycle 8 credits are in flight, so the merge FIFO
has 8 entries of 512 bits.

The dispatch FIFO has 4 entries. Its credits count both the segments held
and the segments owed, 4 - (held + owed). An ACT takes a credit when it is
accepted, and the sequencer returns it when the sample starts. Because
``rd`` has no ready, counting occupancy alone would let two ACTs accepted
before either beat arrives both see a free entry, and a beat would be lost.
A credit is held from acceptance to sample start, and a sample takes 8R
cycles, so four credits keep the sequencer fed when the read latency from
ACT acceptance to its beat stays below about 32R cycles (32 at R = 1, 512
at R = 16).

Power and Vt
~~~~~~~~~~~~

Static IR drop is limited to 2% per rail, shared out between the levels
because their drops add. The top takes 1.5%, from the supply bumps on M9
through the M8 and M9 straps to the lane supply pins. The lane takes 0.5%
inside its own M1 to M5 grid. The top's share is the larger because its
current travels up to 300 um and around the keep-out, while a lane's
current crosses at most its own 72 x 96 um grid. For the analysis each
``fakeregfile_128x64`` draws 2.0 mW and each ``fakeram_256x64`` 2.5 mW,
6.5 mW per lane and 52 mW for the 24 macros.

The block is fed from the base die's micro-bumps, which land on the M9
straps. The straps run north to south in pairs every 25 um, VDD at
x = 8.74 + 25k um and VSS 3.2 um west of it. The bumps stand in rows 40 um
apart, centred on the die. Along a row the two nets take every second strap
pair in turn, and each row swaps the nets of the row below, so the array is
a checkerboard in which no two bumps are closer than 40 um. That is the
finest pitch that the 40 to 55 um micro-bumps of an HBM base die allow on
this strap grid. A coarser array would leave each rail's current a longer
path on the thin M9 straps, which carry most of the top's drop.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - pitch along a row
     - 46.8 and 53.2 um, alternating
   * - row pitch
     - 40 um, seven rows from y = 23.64 um
   * - pad
     - 20 um, fed at three points 8 um apart along its strap
   * - bumps
     - 25 VDD and 24 VSS

The rows continue over the keep-out, where the M8 and M9 straps cross the
TSV field. The sign-off configuration lists every feed point as a power
source, generated from the grid database.

LVT cells are used first. SLVT is limited to 28% of the cells of each level.

Size estimates
--------------

These are plan figures. The first synthesis at the chosen COLUMNS replaces
the cell counts, and the first placement replaces the areas.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 18 26

   * - level
     - cells
     - flops
     - cell area
     - macros
   * - ``pim_lane``
     - 23,000
     - 2,100
     - 2,440 um2
     - 3 (1,264 um2)
   * - ``valongo_pim`` top
     - 20,000
     - 10,900
     -
     - none
   * - block
     - 204,000
     - 27,700
     -
     - 24

The top was first put at 14,000 cells, but its flops alone come to about
10,900. With the FIFO read selects, port buffers, sequencer and register
slave we plan it at 20,000.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - top flops
     - count
   * - north input registers and wr skid (513 + 65 + 2 x 513)
     - 1,604
   * - dispatch FIFO (4 x 512)
     - 2,048
   * - root and column stations (5 x about 530)
     - 2,650
   * - column drain stations (4 x 130)
     - 520
   * - merge FIFO (8 x 512)
     - 4,096

At 0.29 um2 a flop, the top's flops take about 3,200 um2, against about
18,200 um2 of band outside the keep-out. The band's height is set by the
keep-out rather than by the cells.

COLUMNS
~~~~~~~

COLUMNS is 4 in the plan, and 2 or 6 are accepted after trial synthesis.
There is one accumulator macro per two columns.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12

   * - COLUMNS
     - 2
     - 4
     - 6
   * - groups G = ceil(32 / COLUMNS)
     - 16
     - 8
     - 6
   * - rows RMAX = min(16, 128 / G)
     - 8
     - 16
     - 16
   * - drain parts P per accumulator word
     - 1
     - 1
     - 2
   * - accumulator macros per lane
     - 1
     - 2
     - 3
   * - macros in the block
     - 16
     - 24
     - 32
   * - macro area per lane (um2)
     - 983
     - 1,264
     - 1,545
   * - MACs per cycle, block
     - 16
     - 32
     - 42.7
   * - drain beats per tile
     - 32R
     - 16R
     - 24R

At 6 columns the last group of a row has four of its six slots masked, which
is why the rate is 42.7 and not 48.

Lane and die
~~~~~~~~~~~~

A lane at COLUMNS = 4 holds 2,440 um2 of cells and 1,264 um2 of macros. At
54% utilization it needs (2,440 + 1,264) / 0.54 = 6,860 um2.

The die stacks two lane rows, the band, two strips and 2 um of clearance
between each strip and its row, so H = 2h + 84 um. Four columns, three
channels and the margins give W = 4w + 34 um. Setting W / H to about 1.2
with w h = 6,860 um2 gives w = 73 um and h = 94 um. We round to a lane of
72 x 96 um (6,912 um2, 53.6%), whose height also takes the 67.2 um
accumulator stack with room for the port registers at the band edge. The
die is then 4 x 72 + 34 = 322 um by 2 x 96 + 84 = 276 um, a ratio of 1.17.

The north edge carries 1,095 pins. At every second track of M5 and M7 they
need about 60 um of the 322 um edge.

Scan
----

The block has nine scan chains, with their pins on the south edge. Chains 0
to 7 are on ``clk``, and chain j runs through lane j, which has one chain of
its own. The top's core flops are spread evenly over these eight chains, so
each holds one lane's chain (about 2,700 flops) and an eighth of the top
(about 1,470), some 4,150 flops in all. Chain 8 holds the ``hclk`` flops of the register slave and the
crossings. No chain crosses between the clocks, so the relative phase of
``clk`` and ``hclk`` in shift does not matter.

``scan_en`` is high in the ``shift`` mode, where both clocks run at 10 ns,
and selects the scan input of every flop. The clock gates take ``scan_en``
as their test enable, so every flop shifts. The resets act through the data
input of each flop, so they do not disturb a shift. A scan shift simulation
runs through every chain (``make scan-shift``). It reads each chain's length
and inversion from the netlist, since every SDFH inverts and the parity
follows the flop count.
