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
overridden from the top. The block is built with COLUMNS = 6, and the
derived sizes are in section Sizes.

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
   dispatch FIFO. An illegal ACT takes no credit.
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
the dispatch FIFO still holds work, which is up to four samples of
max(8, R G) cycles, or 384 cycles for a 16-row tile.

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
     - 3
     - 24
     - 2.0 mW

All 32 macros are in the lanes, and the top has none. The kit gives both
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
not a timing check against the other clock. The register request's fields
have no reset, because the ``clk`` end can still act on a request for two
``clk`` edges after ``hresetn`` has dropped it.

A register access passes each way through one synchronizer. From the
``hclk`` edge that raises the request, the ``clk`` end sees it within two
``clk`` periods and acknowledges at the next edge, and the slave sees the
acknowledge within two ``hclk`` periods plus the phase, so a single access
has at most 4 + 3 Tclk/Thclk wait states (5 at the nominal clocks). An
access right after another first waits for the previous acknowledge to
fall, which takes the same path once more, so it has at most
5 + 6 Tclk/Thclk (8 at the nominal clocks). After either reset the first
request waits at most for the reset's echo from the other domain, which is
shorter than the falling acknowledge.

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

The register tree is built by the tree builder with the lanes' clock pins
taken off the net. Each lane then gets a branch of its own from a root
buffer beside the ``clk`` port, along the north strip and, for a south lane,
down the channel nearest its pin, with a BUFx16f every 110 um. Each branch
is padded so that the lane's pin is clocked earlier than the mean of the
top's registers by the lane's own insertion delay, at SS. The tree's wires
are estimated on M2 to M5, where 94% of the routed clock of the build at
124ca2e lay (M4 33%, M2 29%, M3 20%, M5 11%). The first tree was estimated on
M6 alone, and on its routed wires the registers' clock spread 172 ps against
86 ps estimated, which hold repair then had to pay for.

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
``clk`` cycles at the nominal periods. We give both resets the same minimum,
low across 8 rising edges of ``clk`` and 4 of ``hclk``. Stating it in both clocks keeps it
valid for any ratio of the two, and one rule for both resets keeps the
system's reset controller and the testbench simple. It leaves every ``clk``
need at least four cycles of margin.

The reset echoes of the register crossing (each reset fed back through a
two-flop synchronizer to the other end) were added by reasoning, not from a
failing case. A copy of the RTL without them passed the core and fabric reset
sweeps at the minimum lengths, at six ratios of ``hclk`` to ``clk`` from 0.5
to 6 and over 360 seeds. The core echo is needed only below the minimum: at
7 ``clk`` and 3 ``hclk`` cycles the copy without it fails the sweep (CONTROL
reads 0 after the reset) and the design passes. No case that needs the
fabric echo was found.

Floorplan
---------

The sizes and positions in this section are those of the built floorplan at
COLUMNS = 6. Section Sizes derives them, and the outlines have been fixed
since RTL freeze.

The die is a rectangle of 339.552 x 287.28 um, wider than tall. The channel
pins are on the north edge and the AHB and scan pins on the south edge. The
east and west edges abut the blocks of the neighbouring channels and carry
no pins.

- A north strip about 8 um tall holds the channel pins and their registers,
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
- The channels between lane columns are 10.098 um wide and hold only top
  buffers and clock cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x (um)
     - y (um)
   * - south strip
     - 0 to 339.552
     - 0 to 8.12
   * - lanes 4 to 7 (MX)
     - columns below
     - 10.12 to 111.64
   * - band
     - 0 to 339.552
     - 111.64 to 175.64
   * - TSV keep-out
     - 93.184 to 133.184
     - 113.64 to 173.64
   * - lanes 0 to 3 (R0)
     - columns below
     - 175.64 to 277.16
   * - north strip
     - 0 to 339.552
     - 279.16 to 287.28
   * - lane columns 0, 1, 2, 3
     - 2.016 to 78.318, 88.416 to 164.718, 174.816 to 251.118, 261.216 to
       337.518
     -

The TSV keep-out is the stack's power TSV field, 40 x 60 um, centred one
third of the way in from the west edge (x = 113.184 um) at mid-height. It gets
a hard placement blockage and routing blockages on M1 to M7, and only the
M8 and M9 power straps cross it. It lies in the band below lane 1 and above
lane 5, 2 um from each lane row.

Inside a lane, the bus pins (662 of them, on M3 and M5) are grouped in the
east part of the edge that faces the band. The clock, reset, ``lane_id``
and scan pins go on the far edge. The operand register and drain register
sit at the bus pins, and the MAC columns fill the middle. The staging macro
is at the top of the west side in orientation MY. Two accumulator macros are
stacked on the east side in R0 from the top down, and they stay out of a
15 um strip along the band edge that is kept for the bus registers. The third
accumulator macro does not fit there, so it goes below the staging macro,
also in MY. The M4 pin edges of all four face the columns.

Pin window
~~~~~~~~~~

The keep-out lies under the west part of the band edge of lanes 1 and 5,
and their pin group must stay clear of it by 2 um. With a lane width w, a
west margin x0 to the first column, channels c and an east margin e after
the last column, the die is W = x0 + 4w + 3c + e wide, lane 1 ends at
x0 + 2w + c, and the keep-out with its clearance ends at W / 3 + 22. The
channel width drops out, and the clear window on lane 1 is::

   window = 2/3 (x0 + w) - e / 3 - 22 um.

A bus pin takes every second track of M3 (72 nm) or M5 (96 nm), so 28 um
holds 388 + 291 = 679 pins, enough for the 662 bus pins of the lane. The
lane puts them in a 28.08 um span that ends 1.164 um short of its east
corner, and in the built lane they reach from s = 46.980 um to 75.006 um.

With w = 76.302 um, x0 = 2.016 um and e = 2.034 um the window is
29.534 um, and the pin group starts 0.212 um east of the clearance line. The
floorplan script takes the smallest origin from the start of the pin group,
x0 >= (w + e + 66 - 3s) / 2 = 1.68 um, and uses the 2 um east margin
instead when that is larger, so that the columns sit evenly in the die. The
window grows by 2/3 um for every um of lane width. The planned 72 um lane
left only 28.7 um at x0 = 4 um, and the lane's target check still holds the
pin group to that width. The floorplan check in CI holds the window at the
placed lane width.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 5f5179b, its last change, and the outlines
below are measured on the lane that was routed and signed off from it.
They are the limits for later runs.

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
     - 350 ps first cut, 440 to 780 ps after the rebudget
     - 1,111 - 350 - 33 = 728 ps first cut, table below after it
   * - lane register to output
     - 350 ps first cut, 720 or 800 ps after the rebudget
     - 728 ps first cut, table below after it

The north budgets leave the pin wire only a few microns, so every north
register sits beside its pin. The 228 ps paths are the only combinational
paths through the block. The opcode pins, ``rst_n``, ``cmd_ready`` and
``wr_valid`` are placed together, and the ready flags are registered next to
them. An AHB input-to-output path would have only 155 ps, so ``hreadyout``,
``hresp`` and ``hrdata`` come from registers.

The lane port budget first gave the top 350 ps on each side for the station
register, the wire across the gap and the lane pin, and the lane the other
761 ps (728 ps after the setup uncertainty). It has been rebudgeted once,
from flat timing.

Flat timing measures each port group's worst setup path at SS, split where
it enters or leaves the lane (its first or last cell pin inside the lane),
each part counted from that lane's register mean as the budgets are, so
that the top's part, the lane's part and the slack add up to the period
(``make flat-timing``, file ``port_groups.rpt`` of the SS functional run).
A budget bounds every path through its ports, so the same run also reads
each port's extremes at its boundary pins in all eight lanes: the top's
largest part and the lane's largest part, which may lie on different paths,
and for inputs the earliest arrival and the least hold slack at FF (file
``port_extents.rpt``). The rebudget takes these extremes from the routed
netlists of the ``make signoff`` run at 3cdf179. Each new maximum splits
the spare time of its group (the period less the top's largest part and the
lane's largest part) evenly between the two sides, rounded to 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 10 14 18

   * - ports
     - first cut, top / lane
     - top's largest part
     - lane's largest part
     - spare
     - new budget, top / lane
     - lane alone at the new budget
   * - ``bcast_valid``, ``bcast_kind``
     - 350 / 761 ps
     - 604.4 ps
     - 374.8 ps
     - 131.8 ps
     - 670 / 441 ps
     - +155.6 ps
   * - ``bcast_data``
     - 350 / 761 ps
     - 345.3 ps
     - 526.5 ps
     - 239.2 ps
     - 460 / 651 ps
     - +186.9 ps
   * - ``op_code``, ``op_row``, ``op_half``
     - 350 / 761 ps
     - 613.7 ps
     - 448.7 ps
     - 48.6 ps
     - 640 / 471 ps
     - +103.4 ps
   * - ``op_group``
     - 350 / 761 ps
     - 731.5 ps
     - 463.4 ps
     - -83.9 ps
     - 640 / 471 ps
     - +103.4 ps
   * - ``op_sample``
     - 350 / 761 ps
     - 765.5 ps
     - 351.5 ps
     - -6.0 ps
     - 750 / 361 ps
     - +105.8 ps
   * - ``op_first``, ``op_part``
     - 350 / 761 ps
     - 677.8 ps
     - 219.6 ps
     - 213.6 ps
     - 780 / 331 ps
     - +206.0 ps
   * - ``rst_n``
     - 350 / 761 ps
     - 378.6 ps
     - 604.6 ps
     - 127.8 ps
     - 440 / 671 ps
     - +209.3 ps
   * - ``scan_in``
     - 350 / 761 ps
     - 479.5 ps
     - 317.0 ps
     - 314.5 ps
     - 640 / 471 ps
     - +269.3 ps
   * - ``lane_id``, ``scan_en``
     - 350 / 761 ps
     - none
     - none
     - none
     - 350 / 761 ps
     - +569.2 ps (``lane_id``)
   * - ``drain_valid``, ``drain_data``
     - 350 / 761 ps
     - 510.0 ps
     - 185.7 ps
     - 415.3 ps
     - 720 / 391 ps
     - +182.2 ps
   * - ``scan_out``
     - 350 / 761 ps
     - 685.4 ps
     - 183.3 ps
     - 242.3 ps
     - 800 / 311 ps
     - +156.7 ps

The last column is the worst setup slack of the group's paths in the routed
lane of 3cdf179, timed alone at SS in the functional mode against the new
budgets (an OpenROAD session outside the flow). The sign-off command's
timing checks on the same lane with the new budgets pass as well
(``signoff run --only`` with sdc, slack, clocks, constrained, exceptions,
corners and parasitics: setup +17.8 ps at SS, hold +7.1 ps, and +156.7 ps
on ``scan_out``). The lane's whole sign-off run under the new budgets comes
from the next ``make signoff``. ``lane_id`` is tied at the top and
``scan_en`` is held in both sign-off modes, so flat timing gives them no
figure and they keep the first cut.

The new budgets stand in ``flow/constraints/pim_lane_budgets.sdc``, which
sign-off and the hand-off views read after ``pim_lane.sdc``. The flow still
builds the lane against the first cut, which leaves the lane more time than
the new budgets, so sign-off is the stricter of the two. A lane built
against the new budgets (a scratch build) placed differently from global
placement on, while a rebuild with the first cut gave the same global
placement byte for byte. The top's stages from synthesis on read the lane's
views, so building the lane against the new budgets means building the top
again as well. That is left for after release 1.0.

On ``op_group`` and ``op_sample`` the top's largest part and the lane's
largest part add up to more than the period, so no split holds both sides.
They lie in different lanes (the top's at lanes 0 and 4, the lane's at lane
5), which is why flat timing still passes. Both groups keep the lane's part
with 8 and 10 ps to spare, and the top stays over its budget by 91.5 ps and
15.5 ps. The cause is the merged command registers: synthesis merges the
column stations' equal command registers into column 3's, so lanes 0 and 4
take their command inputs from column 3 across the die (Valongo-PIM bus
plan, section Command bus). One register per column station would shorten
the top's part, and the item stays open until it is built.

At the new budgets, the lane timed alone has 62 to 143 ps more setup slack
on its input groups than flat timing's largest lane part leaves, and on its
output groups between 23 ps less and 29 ps more. On the one input path
traced (``op_row[2]`` into lane 5) most of the difference is the slew that
the top's wire brings to the lane's input buffer, 410 ps at SS against a
BUFx4's in the lane's own timing, which makes the buffer take 117.7 ps
instead of about 20 ps (Valongo-PIM run record, Slew at the lanes' inputs).
The flat figures are the ones the budgets follow.

The inputs' minimum of 25 ps is kept. At FF the top delivers ``bcast_data``
as early as -2.1 ps from the lane's register mean (``u_lane1``), below the
minimum, yet flat timing gives the lanes' input paths at least +12.1 ps of
hold slack at FF in the functional mode, because the lanes hold these paths
with more margin than the minimum asks. A minimum matched to the top's
delivery would have the lane repair hold that flat timing does not see.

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
A credit is held from acceptance to sample start, and a sample takes
max(8, R G) cycles, so four credits keep the sequencer fed when the read
latency from ACT acceptance to its beat stays below about four samples of
max(8, R G) cycles, or 384 cycles for a 16-row tile.

Power and Vt
~~~~~~~~~~~~

Static IR drop is limited to 2% per rail, shared out between the levels
because their drops add. The top takes 1.5%, from the supply bumps on M9
down to the lane supply pins on M5. The lane takes 0.5% inside its own M1 to
M5 grid. For the analysis each ``fakeregfile_128x64`` draws 2.0 mW and each
``fakeram_256x64`` 2.5 mW.

Nearly all of the block's power is drawn in the lanes: 35.1 mW each in the
lane's sign-off run, 281 mW of the 288 mW that the top's sign-off run at
ea6b09f found (both estimates, since the memories have typical views only).
At 0.7 V that is 50 mA a lane and 411 mA a net. The top's 1.5% is 10.5 mV,
and we size the grid for 9 mV or less with the lanes alone, which leaves
1.5 mV for the top's own cells and the spread between the analysis and this
estimate.

The IR analysis at the top sees a lane only through its abstract. It joins
the lane's load to the lane's M5 supply pins on the lane's middle row, so the
current path is bump, M9, M8, M7, M6, the M5-M6 vias and the M5 pins up to
that row. The sheet and cut resistances are those of the kit's IR analysis
(the technology LEF has none).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - layer
     - resistance
     - kit limit that sizes the strap
   * - M9, M8
     - 0.401 ohm/sq
     - widest 2 um, and 1 um spacing beside any edge longer than 1 um
   * - M7, M6
     - 0.401, 0.38 ohm/sq
     - widest 0.64 um, widths an odd multiple of 0.032 um
   * - M5
     - 0.463 ohm/sq
     - the lane's own pins, 0.12 um every 2.16 um a net
   * - V8, V6 and V7, V5
     - 6.3, 8.2, 11.8 ohm a cut
     - cut pitch 0.114 um (V8) and 0.078 um (V6) for the via spacing rules

The first grid (straps of 1.6 um every 25 um on M8 and M9, M7 every 21.6 um,
one 0.288 um M6 strap every 10.8 um over the lanes, 25 bumps a net) dropped
68.5 mV on VDD, 9.8% (``runs/valongo_pim/ir.rst``). Each layer group was made
ideal in turn to find where the drop lay. The grid is now built as follows.

- M9 (north to south) and M8 (east to west) carry no signals, so both are a
  mesh of 2 um straps at the 1 um wide-metal spacing, VDD and VSS alternating
  every 3 um. Each net then covers a third of both layers, five times the
  first grid's 6.4%.
- M7 has a 0.544 um strap of each net every 5.4 um. The lanes' current goes
  down from M8 through these straps. At 7.2 um the drop was 10.2 mV, at
  10.8 um 13.5 mV, and 0.288 um straps at 5.4 um gave 11.3 mV. They take
  about a third of the M7 tracks.
- Over each lane the top's M6 straps follow the lane's own grid, not the
  core grid's. A pair of
  the widest M6 straps (0.608 um) straddles the lane's middle row, VDD below
  and VSS above, and further pairs follow every 10.8 um. The pair on the
  middle row takes the lane's current off its pins within 0.35 um of the
  row, where the first grid's nearest strap stood 5 um away on the 3.9 ohm/um
  pins (41 mV of the first grid's drop lay in M5).
- Between the lanes the core grid keeps its M5 and M6 straps every 10.8 um
  and the M1 and M2 rails.
- M5 to M7 straps stop at the keep-out, where M1 to M7 are blocked. M8 and
  M9 cross it, and the bump rows continue over it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - grid alone, lanes at 35.1 mW, VDD
     - drop
     - of 0.7 V
   * - as built
     - 8.7 mV
     - 1.24%
   * - with M8, M9 and V8 ideal
     - 5.2 mV
     - 0.75%
   * - with M7 and V7 ideal
     - 3.4 mV
     - 0.49%
   * - with M6 and V6 ideal
     - 6.4 mV
     - 0.91%
   * - with M5 and V5 ideal
     - 1.2 mV
     - 0.17%

VSS drops 9.0 mV as built. These figures come from ``make
valongo_pim-ir-estimate`` on the grid database, before placement. The
sign-off run measures the whole design, at the typical corner (0.7 V) with
the typical corner's power, and that is the basis of the 1.5%.

The block is fed from the base die's micro-bumps, which land on the M9
straps. Each bump's 20 um pad joins every strap of its net under it, so it
feeds three straps at three points 8 um apart. The bumps stand over the
lanes: a VDD and a VSS bump 20 um either side of each lane's centre, on the
lane's middle row, and further rows 40 um apart above and below each lane
row. The nets alternate along each row and from row to row, so the array is
a checkerboard in which no two bumps are closer than 40 um, the finest pitch
of the 40 to 55 um micro-bumps of an HBM base die.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - columns
     - 20.2, 60.2, 106.6, 146.6, 193.0, 233.0, 279.4 and 319.4 um
   * - rows
     - 20.9, 60.9, 100.9, 140.9, 186.4, 226.4 and 266.4 um
   * - pad
     - 20 um, three straps of its net, three points each
   * - bumps
     - 28 VDD and 28 VSS, 15 mA each at the block's 288 mW

The rows continue over the keep-out, where the M8 and M9 straps cross the
TSV field. The sign-off configuration lists every feed point as a power
source, generated from the grid database, and ``make valongo_pim-bumps-check``
fails when the two differ.

LVT cells are used first. SLVT is limited to 28% of the cells of each level.

Sizes
-----

The block is built with COLUMNS = 6. Cell counts are standard cells after
synthesis of the frozen RTL (commit 5f5179b), buffers and ties included and
macros excluded, and cell areas are the synthesis tool's (for the top, less
the eight lanes' views). The lane's figures come from the build of its
sign-off run at a0301d7 and the top's from the build of its sign-off run at
ea6b09f, and both runs record the same cell counts.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 18 26

   * - level
     - cells
     - flops
     - cell area
     - macros
   * - ``pim_lane``
     - 18,203
     - 2,676
     - 2,295.6 um2
     - 4 (1,544.9 um2)
   * - ``valongo_pim`` top
     - 33,612
     - 11,830
     - 5,107 um2
     - none
   * - block
     - 179,236
     - 33,238
     - 23,472 um2
     - 32

The block has 8 x 18,203 + 33,612 = 179,236 cells, about 179,000. The first
synthesis at six columns gave the lane 17,630 cells (17,634 with its four
macros, as the run record Sizing of COLUMNS counts them). Two lane changes
before the freeze, the drain part select written out as a plain multiplexer
and ``lane_id`` registered once, bring it to the 18,203 above.

The plan estimated 23,000 cells for the lane and 20,000 for the top, first
put at 14,000, or 204,000 for the block. The counts above are what the
function synthesizes to, and nothing was added or removed to meet an
estimate. The cell limits of 46,000 for the lane and 40,000 for the top are
ceilings, twice the first estimates, and not targets.

Top cells
~~~~~~~~~

The top's flops came out near the estimate, 11,830 against 10,900, but its
other cells came to 21,800 against about 9,100. A synthesis of the frozen
RTL with the flow's settings and every module kept (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``) splits the cells by unit. It has 270 cells and
68 flops more than the flat synthesis, mostly because flattening merges
the identical operation-word registers of the four column stations.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit
     - flops estimated
     - flops
     - cells
   * - channel interface (``rd`` and ``cmd`` input registers)
     - 578
     - 544
     - 1,167
   * - wr skid (2 x 513)
     - 1,026
     - 1,026
     - 2,687
   * - dispatch FIFO (4 x 512)
     - 2,048
     - 2,091
     - 6,127
   * - root and column stations (5 x 533)
     - 2,650
     - 2,665
     - 5,350
   * - column drain stations (4 x 129)
     - 520
     - 516
     - 2,184
   * - merge FIFO (8 x 512 and a 512-bit output register)
     - 4,096
     - 4,619
     - 13,685
   * - beat queue
     -
     - 160
     - 1,063
   * - register block (AHB-Lite slave, status, synchronizers)
     -
     - 192
     - 1,061
   * - sequencer
     -
     - 83
     - 548
   * - reset pipeline and ties
     -
     - 2
     - 10
   * - total
     - 10,918
     - 11,898
     - 33,882

The estimate missed in three ways.

- The kit's flop (``DFFHQNx1``) has only an inverted output, so nearly every
  register bit also takes an inverter. The flat synthesis has 7,954 of them,
  and the stations, the channel interface and the drain stations have one
  per flop.
- The read selects of the two 512-bit FIFOs are the largest logic of the
  top. The merge FIFO's 8:1 select takes about 9,100 cells besides its flops
  and the dispatch FIFO's 4:1 select about 4,000, each with the buffers that
  spread its read pointer over 512 bits (about 800 and 350).
- The merge FIFO's output register, the beat queue, the register block and
  the sequencer were left out, about 960 flops with their logic.

Synthesis places no repeaters. Placement, repair and the clock tree add the
column 0 crossing repeaters, hold buffers, clock buffers and taps, and the
routed top at 124ca2e has 56,215 instances.

At 0.29 um2 a flop the top's flops take 3,450 um2, and all of its
synthesized cells 5,107 um2, against 19,331 um2 of band outside the
keep-out. The band's height is set by the keep-out rather than by the cells.

COLUMNS
~~~~~~~

COLUMNS was 4 in the plan, with 2 or 6 accepted after trial synthesis. The
first synthesis chose 6, as the run record Sizing of COLUMNS explains.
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

A lane holds one staging macro and three accumulator macros, 702.2 +
3 x 280.9 = 1,544.9 um2 by their LEF outlines. The outline was sized from
the first synthesis at six columns, 2,215.5 um2 of cells with 2,673 flops.
Scan insertion turns every flop into an SDFH, 0.073 um2 larger, so at the
54% target the lane needs (2,215.5 + 2,673 x 0.073 + 1,544.9) / 0.54 =
7,325 um2 of core. In the plan's 3:4 shape that is 74.1 x 98.8 um. A
1.08 um margin on each side, rounded up to whole sites (0.054 um) in x and
to steps of eight rows (2.16 um) in y, gives the outline of
76.302 x 101.52 um, with a core of 74.142 x 99.36 um (7,366.7 um2). The
lane's floorplan script selects this outline by the number of accumulator
macros.

Utilization counts cells, taps and macros over that core.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 30

   * - lane
     - cells (um2)
     - utilization
     - from
   * - sized, first synthesis at six columns
     - 2,215.5 + 195.1 for scan
     - 53.7%
     - lane floorplan settings
   * - frozen RTL, synthesized
     - 2,295.6 + 195.3 for scan
     - 54.8%
     - lane floorplan log of the sign-off build
   * - routed and signed off
     - 2,683.3 + 30.0 of taps
     - 57.8%
     - lane sign-off run at a0301d7

The 3 points between the synthesized and the signed-off lane are the
buffers that repair and the clock tree add (192 um2 net, since the
synthesis buffers are removed at the floorplan) and the 1,027 taps. The
figure stays inside the 4 points that the target check allows.

The die stacks a strip, a 2 um gap and a lane row on each side of the band.
The band is the keep-out's 60 um plus its 2 um clearance to each lane row,
64 um. Each half, 8 + 2 + 101.52 + 32 = 143.52 um, is rounded up to whole
rows (0.27 um), so the die is 2 x 143.64 = 287.28 um tall and each strip
gets 8.12 um.

The lane columns sit on a pitch of w + 10 um, rounded up to the 0.144 um
grid that keeps the lanes' M3 and M5 pins on the top's tracks. That gives
86.4 um and channels of 10.098 um, within the 12 um limit. With the
2.016 um origin of section Pin window and a 2 um east margin, the width is
2.016 + 3 x 86.4 + 76.302 + 2 = 339.518 um, rounded up to 339.552 um, a
multiple of both the site and the lane grid (0.432 um). The aspect ratio is
339.552 / 287.28 = 1.18, against the target of about 1.2.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - item
     - size
     - set by
   * - lane
     - 76.302 x 101.52 um
     - 54% of the first synthesis at six columns
   * - band
     - 64 um
     - keep-out 60 um and 2 x 2 um clearance
   * - strips
     - 8.12 um, 2 um from the lane rows
     - 8 um, each half of the die rounded to whole rows
   * - column pitch
     - 86.4 um
     - w + 10 um on the 0.144 um grid
   * - channels
     - 10.098 um
     - at most 12 um
   * - column origin
     - 2.016 um
     - 2 um east margin, more than the 1.68 um that the pin window needs
   * - keep-out
     - x = 93.184 to 133.184 um, y = 113.64 to 173.64 um
     - centred at W / 3 = 113.184 um and mid-height, 143.64 um
   * - die
     - 339.552 x 287.28 um (97,546 um2), 1.18:1
     - about 1.2:1

The eight lanes take 61,969 um2 and the keep-out 2,400 um2, which leaves
33,177 um2 of the die to the top. Its routed cells take 7,694 um2 of that
(top sign-off run at ea6b09f).

The plan's 72 x 96 um lane and 322 x 276 um die were sized from the
COLUMNS = 4 estimate, (2,440 + 1,264) / 0.54 = 6,860 um2 a lane. Six columns
make the lane 4.3 um wider and 5.5 um taller, and the die 17.6 um wider and
11.3 um taller.

The north edge carries 1,095 pins on M5. The pin script spreads them over
the 202 um east of the keep-out and its clearance (x = 135.2 to 337.5 um),
about every fourth M5 track, so that the dispatch FIFO, root station and
drain merge that they feed settle east of the keep-out.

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
