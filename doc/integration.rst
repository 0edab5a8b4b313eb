Valongo-PIM integration notes
=============================

Each Valongo-PIM block sits on the HBM4 logic base die beside the channel it
serves, and abuts the blocks of the neighbouring channels on its east and
west edges. It connects to the channel controller on the north edge, to the
AHB-Lite fabric and the scan controller on the south edge, and to the
stack's supply bumps on M9. These notes give what the chip integrator and
the channel controller must provide. The ports, commands and registers
themselves are specified in Valongo-PIM interface.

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
In scan shift both clocks run at 10 ns.

The block's north port budgets assume that the controller's outputs arrive
at most 400 ps after the ``clk`` edge at the block's pin, and that its
inputs need the block's outputs 450 ps before the next edge. The AHB ports
assume 1,000 ps each way on ``hclk``. The derivation is in Valongo-PIM
specification, section Budgets.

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
     - 8 ``clk`` cycles and 4 ``hclk`` cycles
     - 4 ``hclk`` cycles and 8 ``clk`` cycles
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
taken and the read latency from acceptance to beat stays below about 32R
cycles.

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
     - Wait states while the access crosses to ``clk``, typically 5 to 8
       ``hclk`` cycles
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

The block has one supply, VDD with VSS. The integrator lands the supply bumps
on the block's M9 straps, and the M8 and M9 straps cross the TSV keep-out
(40 x 60 um, a third of the way in from the west edge at mid-height), where
the stack's power TSVs land. Inside the keep-out there are no cells and no
M1 to M7 routing.

The block's static IR limit of 2% per rail is measured from the bumps, with
1.5% for the top and 0.5% inside each lane. The drop ahead of the bumps is
outside that budget and belongs to the die's grid.

Outline and abutment
--------------------

The outline is a rectangle of about 322 x 276 um, fixed at RTL freeze. The
channel pins are on the north edge and the AHB and scan pins on the south
edge. The east and west edges abut the neighbouring channels' blocks and
carry no signals, and the lane row may reach the east edge. No signal route
of the die may cross the block. The block's own M8 and M9 straps can join
the die's power grid.
