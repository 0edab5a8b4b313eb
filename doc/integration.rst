Valongo-PIM integration notes
=============================

Each Valongo-PIM block sits on the HBM4 logic base die beside the channel it
serves, and abuts the blocks of the neighbouring channels on its east and
west edges. It connects to the channel controller on the north edge, to the
AHB-Lite fabric and the scan controller on the south edge, and to the
stack's supply bumps on M9. These notes give what the chip integrator and
the channel controller must provide, and how the hand-off views are used.
The ports, commands and registers themselves are specified in Valongo-PIM
interface.

Both levels pass the sign-off command in the ``make signoff`` run at
3cdf179, which was made on an existing build, and so do the project's own
checks. Release 1.0, one such run from a clean checkout, has not been
declared, and the README lists what is still open.

Hand-off views
--------------

``make valongo_pim-views`` writes the views into ``build/valongo_pim/views``
from the routed top, and ``make signoff`` builds them right after the top.
They are build products and are never committed. The figures in this
section come from that target and from trial sessions with changed
constraints, both on the routed top of the ``make signoff`` run at ea6b09f.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``valongo_pim.gds``
     - Layout with the lanes merged in. The memories are empty cells under
       their LEF names, because the kit has no layout for them.
   * - ``valongo_pim.lef``
     - Abstract for die placement and routing
   * - ``valongo_pim_slow.lib``, ``valongo_pim_typical.lib``,
       ``valongo_pim_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``valongo_pim.v``
     - Final netlist, with the eight lanes as ``pim_lane`` instances and
       without fill and tap cells
   * - ``valongo_pim_slow.spef``, ``valongo_pim_typical.spef``,
       ``valongo_pim_fast.spef``
     - Extracted parasitics of the top. ASAP7 has one set of extraction
       rules, so the three files hold the same extraction.
   * - ``valongo_pim_func.sdc``, ``valongo_pim_shift.sdc``
     - Constraints of the two modes, written out by OpenSTA on the routed
       top, so that they need none of the project's Tcl

We use them as follows.

- The die's placement and routing read the LEF, and the die's GDS takes
  ``valongo_pim.gds`` in its place.
- Die timing reads the model of its corner. For timing of the block alone,
  or flat with the die, read the netlist, the SPEF and the SDC of the mode,
  with the lane's own views for ``pim_lane``. The lane's functional
  constraints are ``pim_lane.sdc`` followed by ``pim_lane_budgets.sdc``,
  which holds its port budgets after the rebudget from flat timing. The
  lane's models give every input but ``clk`` a 300 ps slew limit, the
  cells' 320 ps less the 20 ps that the lane's own wire from a pin to its
  first cell added at most in flat timing at 3cdf179, so that timing with
  them holds the top's wires into the lanes to the cells' limit. The top's
  stages up to global route read the models without these limits, and its
  detailed route, ECO stages, views and sign-off read them with the limits
  (README, Open).
- In functional timing ``scan_en`` must be held low. It is left free in the
  models and in the functional SDC, as in the flow, so the models also hold
  the scan ports' arcs.

Each model is written in an OpenROAD session that has only its own corner
loaded, with the lane model of that corner, the extracted SPEF, propagated
clocks and the functional constraints. With several corners loaded, every
model would get the slow corner's clock-to-output times. Two properties of
``write_timing_model`` matter at the die.

- The models are written without the board's driver on ``clk`` and
  ``hclk``, because ``write_timing_model`` adds a clock port's driving cell
  to every arc. In a trial at SS the BUFx4 driver added 44 ps to the
  ``clk`` clock tree path and 39 ps to the clock-to-output of
  ``wr_data[0]``.
- The models carry no OCV derate. A trial late derate of 1.5 left the slow
  model unchanged, so the die's own derate applies to the block's arcs as to
  any cell.

VDD and VSS appear in the models as input pins without arcs.

The abstract is what ``write_abstract_lef -bloat_occupied_layers`` gives,
with one addition.

- All 1,202 signal pins, each a 0.024 x 0.288 um shape on M5 at the die
  edge.
- VDD and VSS, each with its M9 and M8 straps as pin shapes (14 and 12 of
  each in the grid at ea6b09f). The grid in the database makes only the M9
  straps pins. The views session
  adds the M8 straps to the supply pins just before it writes the abstract,
  so that the die can join either layer. The database and the GDS keep the
  grid as built.
- One obstruction on every layer that the block uses, M1 to M9 and the Vt
  layers, over the full height and from x = 0.54 to 339.143 um, which is the
  extent of the block's shapes. The TSV keep-out lies inside it and is not
  drawn on its own. Its place is given under Outline and abutment.

The views session stops when a model or the abstract disagrees with the
database. The signal pins of the abstract and of every model must number
exactly the top's 1,202 ports, ``clk`` and ``hclk`` must be clock pins of
every model, both supply pins must have M8 and M9 shapes, and each of the
seven keep-out obstructions (M1 to M7) must lie inside the abstract's
obstruction on its layer. ``make valongo_pim-views`` then fails if any of
the eleven files is missing or empty.

Outline and abutment
--------------------

The outline is 339.552 x 287.28 um, fixed at RTL freeze (Valongo-PIM
specification, section Outline at RTL freeze). Every signal pin is on M5,
on the north or south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 54

   * - edge
     - pins
     - x (um)
     - ports
   * - north
     - 1,095
     - 135.2 to 337.5
     - ``cmd``, ``rd`` and ``wr`` with ``clk`` and ``rst_n``. The read and
       write data bits alternate, and the command group is in the middle.
   * - south
     - 88
     - 145.8 to 193.8
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
   * - south
     - 3
     - 195.7 to 196.8
     - ``scan_en``, ``scan_in[8]``, ``scan_out[8]``
   * - south
     - 16
     - 73.7, 160.2, 246.5 and 332.9 for chains 0 to 3, 4 um further east
       for chains 4 to 7
     - ``scan_in[j]`` and ``scan_out[j]``, under the column of lane j
   * - east, west
     - none
     -
     -

The TSV keep-out spans x = 93.184 to 133.184 um and y = 113.64 to
173.64 um, 40 x 60 um centred a third of the way in from the west edge at
mid-height. The stack's power TSV field lands there. It holds no cells and
no M1 to M7 wiring, and only the M8 and M9 straps cross it. The north pins
all lie east of it.

The east and west edges abut the neighbouring channels' blocks and carry no
signals. The lane columns reach 2.0 um from either edge, and the block's
shapes end 0.54 um inside the west edge and 0.41 um inside the east edge.
No signal route of the die may cross the block. The M8 straps end 2.3 to
3.1 um inside the west edge and 5.0 to 8.2 um inside the east edge, so no
supply joins a neighbour by abutment. Each block is fed by its own bumps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - clock
     - period
     - pin
     - requirement
   * - ``clk``
     - 1.111 ns
     - north edge
     - The channel clock, the same clock that launches and captures the
       controller's side of ``cmd``, ``rd`` and ``wr``
   * - ``hclk``
     - 2.222 ns
     - south edge
     - The fabric clock of the AHB-Lite interconnect, with no phase or
       frequency relation to ``clk``

Both clocks must run whenever either reset is asserted, because each reset
is taken at clock edges and reaches the other domain through synchronizers.
``hclk`` may stop between transfers while both resets are high.
In scan shift both clocks run at 10 ns.

The block's north port budgets assume that the controller's outputs arrive
at most 400 ps after the ``clk`` edge, and that its inputs need the block's
outputs 450 ps before the next edge. The AHB ports assume 1,000 ps each way
on ``hclk``. Both count from the mean clock arrival at the block's
registers, not from its pins, so the controller's registers should be
clocked together with the block's registers, about the block's mean
insertion after the edge at its ``clk`` pin. Die timing with the models
accounts for this by itself. The derivation is in Valongo-PIM
specification, section Budgets.

Each clock has its own tree inside the block, from its pin. The models give
each clock pin a clock tree path, the earliest and latest rise arrival
(ps) from the pin at a clock sink, without a driver. At SS the earliest
``clk`` sink is the ``clk`` pin of lane 6 and the latest a register of
drain station 1.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``hclk`` earliest
     - ``hclk`` latest
   * - SS
     - 247.3
     - 596.9
     - 45.9
     - 53.0
   * - TT
     - 188.8
     - 484.3
     - 35.8
     - 41.9
   * - FF
     - 148.4
     - 418.7
     - 30.3
     - 36.0

These come from ``make valongo_pim-views`` on the routed top of the
``make signoff`` run at ea6b09f. On the same database the flow's final
report, with the board's BUFx4 on ``clk``, puts the mean ``clk`` arrival at
the top's own registers at 517.7 ps at SS and 319.8 ps at FF, spread over
172.3 and 143.5 ps.

Each lane has its own clock tree behind its ``clk`` pin. Its mean insertion
to the lane's registers is 173.2 ps at SS, 132.3 ps at TT and 108.7 ps at
FF, as the lane's views give it. The top's tree drives every lane pin that
much earlier than the top's register mean, so that lane and top registers
are clocked together at the lane ports. The targets are 344.5 ps at SS and
211.1 ps at FF from the ``clk`` pin. On the routed top the lane pins stand
47.6 ps early to 15.6 ps late at SS against them, which is one of the open
items. The lane insertion is inside the block and its models, so the die
has nothing to balance for it.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - rule
     - ``rst_n`` (core)
     - ``hresetn`` (fabric)
   * - assertion
     - asynchronous
     - asynchronous
   * - deassertion
     - synchronous to ``clk``, by the system
     - synchronous to ``hclk``, by the system
   * - minimum low time
     - across 8 rising edges of ``clk`` and 4 of ``hclk``
     - across 8 rising edges of ``clk`` and 4 of ``hclk``
   * - clocks during reset
     - both running
     - both running

The block has no reset synchronizer in front of its own domain. Each reset
is used synchronously inside its domain, so the system's reset controller
must release it synchronously to that domain's clock, as AMBA requires of
HRESETn. The minimum lengths cover the lane reset pipeline, the broadcast
stations and the two-flop synchronizers at each end of the crossings, and
are derived in Valongo-PIM specification, section Resets.

Either reset can be used alone.

- A core reset returns the sequencer, FIFOs, stations, lane control, status
  and counters to their reset state. The tile in progress is lost, while
  the staging and accumulator contents are kept. ``cmd_ready`` and
  ``wr_valid`` are low during the reset, and ``cmd_ready`` stays low for up
  to 4 cycles after it while the lanes leave reset. AHB accesses to the
  ``clk`` registers end with ERROR meanwhile, and ID still reads.
- A fabric reset returns the register slave and the ``hclk`` end of each
  crossing to idle and abandons a transfer in progress. No register write
  or clear is applied unless the core had already acknowledged it. The core
  keeps running.

The full list is in Valongo-PIM interface, section Resets.

Channel controller
------------------

The controller must keep these rules.

- Hold ``cmd_valid`` and ``cmd_data`` unchanged until the command is taken.
  ``cmd_ready`` is selected combinationally by ``cmd_data[3:0]``, so it can
  change within a cycle when the opcode changes.
- Derive neither ``cmd_valid`` nor ``cmd_data`` combinationally from
  ``cmd_ready``, to avoid a loop through the block's opcode-to-ready path.
- Deliver read beats for the accepted commands in order of acceptance, B
  beats for a LOAD and one for an ACT. This includes commands that the block
  took as illegal, whose beats it discards.
- Deliver no beat for a command accepted before a core reset. Such a beat is
  dropped and flagged as unexpected.
- Expect commands to be taken at most every other cycle.

The controller may drop ``rd_valid`` between beats for any number of cycles,
for example at a DRAM row switch, and may hold ``wr_ready`` low for any
time. A write beat holds until it is taken.

The dispatch FIFO holds four activation segments, and an ACT holds a credit
from its acceptance until its sample starts. A tile of R rows therefore runs
without credit stalls when the controller sends ACTs as soon as they are
taken and the read latency from acceptance to beat stays below about four
samples of max(8, R G) cycles, or 384 cycles for a 16-row tile.

Register access
---------------

The register slave is an AHB-Lite subordinate for a 4 KB region, selected
by ``hsel``. It supports a subset of the protocol.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - feature
     - support
   * - ``hburst``, ``hprot``, ``hmastlock``
     - Not present. A burst is served as a series of single transfers, and
       SEQ is handled as NONSEQ.
   * - transfer size
     - Word only (``hsize`` = 3'b010) at an aligned address. Any other size
       or alignment gets the two-cycle ERROR response.
   * - IDLE and BUSY
     - Zero-wait OKAY
   * - ID register
     - Zero wait states, in any core state
   * - other registers
     - Wait states while the access crosses to ``clk``: 5 to 8 at the
       nominal clocks, and at most 5 ``hclk`` plus 6 ``clk`` cycles at any
       ratio
   * - unlisted address
     - Two-cycle ERROR response

``hreadyout``, ``hresp`` and ``hrdata`` come from registers, so the
interconnect sees no combinational path from the slave's inputs. The
register map is in Valongo-PIM interface, section Register slave.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - hook-up
   * - ``scan_en``
     - High for the whole shift, low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Core chains on ``clk``, chain j through lane j
   * - ``scan_in[8]``, ``scan_out[8]``
     - Fabric chain on ``hclk``

All scan pins are on the south edge. Shift runs at 10 ns on both clocks, and
no chain crosses between them. The chain lengths are fixed by scan
insertion and given in the run records. ``scan_out`` is tied low until scan
insertion.

Power
-----

The block has one supply, VDD with VSS. The stack's micro-bumps land on the
block's M9 straps, and the M8 and M9 straps cross the TSV keep-out, where
the power TSVs land.

The block's static IR limit of 2% per rail is measured from the bumps, with
1.5% for the top and 0.5% inside each lane (Valongo-PIM specification,
section Power and Vt). The drop ahead of the bumps is outside that budget
and belongs to the die's grid.

Supply straps and bumps
~~~~~~~~~~~~~~~~~~~~~~~

The grid and the bump plan are being reworked. The current plan gives a
static drop of 9.83% on VDD and 8.10% on VSS against the top's 1.5%, in the
top's sign-off run within ``make signoff`` at ea6b09f. The table gives the
figures of the plan at ea6b09f. ``flow/valongo_pim/pdn.tcl`` builds the
straps, and ``flow/valongo_pim/bumps.tcl`` (``make valongo_pim-bumps``)
writes the feed points from the grid into ``build/valongo_pim/bumps.toml``,
which the top's sign-off configuration lists as its power sources. Once the
rework lands, those files and the abstract's supply pins hold the figures.
The die's bump map must put the block's bumps where the feed points are.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - figure at ea6b09f
     - written by
   * - M9 straps
     - 1.6 um wide, north to south over the full height, a VDD and VSS pair
       every 25 um, 14 of each. VDD is centred at x = 8.74 + 25k um and VSS
       3.2 um west of it.
     - ``pdn.tcl``
   * - M8 straps
     - 1.6 um wide, west to east, a pair every 25 um, 12 of each. VDD is
       centred at y = 8.74 + 25k um and VSS 3.2 um below it.
     - ``pdn.tcl``
   * - bump rows
     - 40 um apart, seven rows from y = 23.64 um
     - ``bumps.tcl``
   * - bumps in a row
     - On every second strap pair, VDD and VSS in turn at 46.8 and 53.2 um,
       swapped from one row to the next, so that no two bumps are closer
       than 40 um
     - ``bumps.tcl``
   * - bumps
     - 25 on VDD and 24 on VSS
     - ``bumps.tcl``
   * - feed points
     - Three a bump on its M9 strap, 8 um apart under a 20 um pad, 75 on
       VDD and 72 on VSS
     - ``bumps.tcl``

Estimates
---------

The kit gives the lanes' memories (``fakeram_256x64`` and
``fakeregfile_128x64``) as typical views only, at 0.7 V and 25 C. Every
figure that rests on them is an estimate.

- The lane's timing models at all three corners, and with them every arc of
  the block's models that passes through a lane
- The top's timing on those models, setup and hold alike
- Power, for which each ``fakeregfile_128x64`` is taken at 2.0 mW and each
  ``fakeram_256x64`` at 2.5 mW, and the static IR drop that follows from it

Figures of the top's own cells and wires rest on the kit's SS, TT and FF
views and on extraction, and are not estimates in this sense.
