Valongo-PIM design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and kept
only the faults they could show. Findings R1 to R12 come from that review,
S1 and S2 from a second review of the fixed plan, and G1 to G9 from a third
review of the reworked power grid and clock plan, given the requirements and
the specification only. F1 to F3 were found on the RTL with a few tens of
picoseconds of skew modelled between the bits of one register or the flops
of one reset net, which a zero-delay simulation cannot show. Every fix is part of
the plan, and those seen at the ports are in Valongo-PIM interface. The
status column gives the state at the commit named in the README: passed
means the named bench runs pass in ``signoff run --only bench`` at both
levels, or the named run was made and met its target. Bench tests
are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 20 10

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A RUN with clear follows a DRAIN of a 16-row tile while the
       controller holds ``wr_ready`` low. The new tile's first sample writes
       every accumulator address before the stalled drain reads it, so
       undrained values are overwritten.
     - high
     - A RUN is taken only after the DRAIN has made its last accumulator
       read.
     - test=backpressure
     - passed
   * - R2
     - With one registered ready for all opcodes, the first ACT after a RUN
       is never taken if ready needs every condition, and a LOAD taken
       during a RUN fights it for the staging if ready needs none. A LOAD
       sent before the tile's last ACT waits forever.
     - high
     - One registered ready flag per opcode, selected by the opcode bits (a
       228 ps path with the pins together). A LOAD, RUN or DRAIN offered
       while a RUN expects samples is taken as illegal and flagged.
     - test=illegal, placed timing of the opcode-to-ready path
     - passed
   * - R3
     - Behind a reset synchronizer, an AHB write in the first ``hclk``
       cycle after reset lands in a slave still in reset and gets OKAY.
       ``cmd_ready`` and ``wr_valid`` keep their values for the
       synchronizer depth after ``rst_n`` falls, and LOAD beats from before
       a core reset reach the next LOAD.
     - high
     - Resets asserted asynchronously and released synchronously by the
       system, used synchronously in their own domain. ``cmd_ready``,
       ``wr_valid`` and the AHB capture are ANDed with their reset,
       ``cmd_ready`` stays low until the lanes leave reset, and beats during
       or from before a core reset are dropped.
     - test=core_reset, test=fabric_reset, test=both_resets
     - passed
   * - R4
     - Two ACTs taken three cycles apart each see four free FIFO entries,
       since no beat has arrived yet. With ACTs carrying four segments,
       eight beats then arrive for four entries, and ``rd`` cannot be held
       back.
     - medium
     - An ACT carries one segment, and the dispatch FIFO counts credits,
       4 - (held + owed).
     - test=credits
     - passed
   * - R5
     - The drain credit loop is 7 to 8 cycles, so a 4-entry merge FIFO
       passes at most 4 beats in 7 cycles. Lanes c and c + 4 also hand one
       column drain station a word each in the same cycle.
     - medium
     - A DRAIN operation names one half of the lanes, so each makes one beat
       and each station takes one word. The merge FIFO has 8 entries.
     - test=load_run_drain, test=backpressure
     - passed
   * - R6
     - At 6 columns the map 4g + c puts columns 4 and 5 in the next group,
       and a 1-row tile revisits an entry after 6 cycles. At 2 columns the
       address 8r + g folds groups 8 to 15 onto the next row.
     - medium
     - COLUMNS in a shared package, G = ceil(32 / COLUMNS), address
       r G + g, R at most min(16, 128 / G), idle padding to 8 cycles per
       sample, and a 6-value word drained in two operations.
     - first synthesis at the chosen COLUMNS, test=revisit
     - passed
   * - R7
     - A one-cycle error pulse on ``clk`` is missed by an ``hclk``
       synchronizer about half the time, and MACs come at twice the
       ``hclk`` rate. A clear toggle reset on one side only acts on a
       request nobody made.
     - medium
     - Counters and sticky bits on ``clk``, read and cleared through a
       request and acknowledge snapshot, with both ends of every handshake
       reset by either reset.
     - test=illegal, test=ahb, test=fabric_reset
     - passed
   * - R8
     - With 72 um lanes, 10 um channels and a 322 um die the keep-out spans
       x = 87 to 127 um under lanes 1 and 5. The window east of it is
       28.7 um against 28 um for the pin group, and it shrinks to 26 um if
       the columns start at the west edge.
     - medium
     - Bus pins grouped in the east part of the band edge, other pins on
       the far edge, and the column origin set so the keep-out plus 2 um
       clears the pin group.
     - placed top, floorplan check in CI
     - passed
   * - R9
     - The top's flops alone come to about 10,900, so with FIFO read
       selects, port buffers, sequencer and slave it synthesizes to about
       20,000 cells, not 14,000.
     - medium
     - The top is planned at 20,000 cells and the block at 204,000.
     - first synthesis of the top
     - recorded: 33,612 cells
   * - R10
     - The loop table had the next operation on an entry reading at E8. It
       reaches the lane at E8 and reads at E9.
     - low
     - Table corrected.
     - test=revisit
     - passed
   * - R11
     - Setup uncertainty was given for ``clk`` only, leaving ``hclk`` and
       the shift clocks without one.
     - low
     - 3% of each clock, 67 ps on ``hclk`` and 300 ps in shift.
     - sign-off sdc check in both modes
     - lane passed, top open
   * - R12
     - The lane had two scan chains while the top has eight core chains
       that each pass through one lane, so the chains could not be joined
       one to a lane.
     - low
     - One chain per lane, with the top's core flops spread evenly over the
       eight core chains.
     - scan shift simulation through every chain
     - closed: the scan shift simulation passes through the lane's chain and
       the top's nine chains in ``make signoff`` at 3cdf179
       (``runs/valongo_pim/own_checks_3cdf179.txt``)
   * - S1
     - A core reset arrives while an AHB read of a ``clk`` register waits.
       The crossing is reset under the access, which then never gets its
       acknowledge and hangs the fabric bus, or returns data never
       captured.
     - high
     - While the synchronized core reset is active on ``hclk``, every
       waiting or new access to a ``clk`` register ends with the two-cycle
       ERROR response, from logic outside the crossing's reset.
     - test=core_reset
     - passed
   * - S2
     - Commands built from the acceptance table, such as a DRAIN while a RUN
       expects samples or a surplus ACT, keep ``cmd_ready`` low forever
       because waiting can never make them legal, and the command port
       blocks.
     - high
     - ``cmd_ready`` is high for any command that waiting cannot make legal,
       a surplus ACT included. The command is taken, flagged and has no
       effect, and its read beats are discarded in order.
     - test=illegal
     - passed
   * - G1
     - The lane's bus inputs assume data at least 25 ps after the clock,
       and a column station's clock-to-output at FF is about 30 ps. A
       station clocked 10 ps before the register mean, the 5% derate on
       unshared tree (7.5 ps at 150 ps of tree), or a south lane's 270 um
       of extra branch wire that speeds up less at FF than cells, each
       takes more than the 5 ps left.
     - high
     - Flat timing at SS and FF in both modes measures these paths, and
       it now also reads each lane port's earliest arrival and least hold
       slack (file ``port_extents.rpt``). Run so on the routed netlists of
       the 3cdf179 ``make signoff`` run, it shows that the top delivers ``bcast_data`` as early
       as -2.1 ps from the lane's register mean at FF, so the 25 ps minimum
       is not met, but the lanes' input paths keep at least +12.1 ps of hold
       slack at FF func in flat timing. The rebudget keeps the minimum and
       leaves hold at the lane inputs to flat timing in every ``make
       signoff`` (Valongo-PIM specification, section Ports).
     - make flat-timing
     - passed
   * - G2
     - The clock wire estimate on M2 to M5 rests on the layer shares of an
       earlier routed tree, whose estimate was off by a factor of two.
     - medium
     - Per register, the routed clock of that tree differed from its
       estimate by a spread (1 sigma) of 25 ps on M6, 26 ps on M2 to M5 and
       24.5 ps on M2 to M7; only the mean moved. The stations next to the
       keep-out came latest (drain station 1 by 102 ps), so the spread
       comes from the clock's route, not its layer
       (``runs/valongo_pim/clock.rst``). At f8cdc40, with no register leaf
       across the keep-out, port skew fell from 480 to 120 ps; the leaf that
       still crosses it clocks drain station 1's clock gate, which sets the
       worst hold path (``runs/valongo_pim/crossing.rst``). From 743a893 the
       rule moves clock gates too; that flow has been run to global route
       only, where the register clock spread was 305 ps against 193 ps at
       f8cdc40, with 125 detoured nets (G3). From a97f624 a far-side sink
       gets a copy of its leaf buffer fed on its own side; the routed
       register clock then spread 148.9 ps at SS and port skew was
       114.8 ps, set by drain station 0's ``out_valid`` register alone on a
       leaf fed across the keep-out. On the first global route of that
       tree, the gated subtrees behind one long gate-tree net came 90 to
       145 ps later than the estimate and the rest 40 to 70 ps
       (``runs/valongo_pim/clock.rst``); splitting long clock wires and a
       balance on global-route parasitics both read worse.
     - top routed clock spread; make signoff at f8cdc40 and at b0a9abc;
       top global route at 743a893; trials U, V and W
     - open
   * - G3
     - The column 0 nets that return to the band in the 10.1 um channel
       west of the keep-out need 330 tracks a side where about 105 are
       free once the M7 straps take a third.
     - medium
     - Global route of the new grid decides; the crossing is routed by the
       router, not by hand. At 5b2a5a4 the route ended without overflow,
       but only by detours (a crossing net of about 700 um, 2.86 ns slew),
       because repair had put 216 crossing repeaters in the 2 um slivers
       beside the keep-out. From f8cdc40 rows stop 2.16 um short of the
       keep-out and leave the slivers out: global route then had no
       overflow after 22 passes, detailed route no marker, and the worst
       crossing slew fell to 0.77 ns (``runs/valongo_pim/crossing.rst``).
       The bus report still finds 21 crossing wires ending 56 nm inside
       lane 1's M5 obstruction. At 743a893 global route sent 125 nets round
       detours of up to 994 um (-1,546.8 ps at SS): most join a repair
       buffer in the band east of the keep-out to one that repair put in the
       channel beside a crossing repeater, a crossing that the plan did not
       place. With the keep taken out and the clock's non-default rules off
       (4c25b4e to a97f624), global route has 22 detours (494 um at most)
       and detailed route ends with no violation; 975 slew misses remain,
       the worst at crossing repeater inputs (102 at 61be977, after the
       ECO stages, the worst 0.70 ns on crossing inputs routed 210 to
       320 um round lane 5). The slew split stage of 7d914eb put a repeater
       at the middle of each such net's route: 37 misses remain at SS, the
       worst 0.381 ns, on other nets that its whole-die route moved, and one
       router marker at the keep-out's south-east corner
       (``runs/valongo_pim/eco.rst``, Slew split). The slew fix stages of
       1140d91 (LVT twins, SDFHx2 scan flops, six repeaters on their nets'
       own routes, a band along the keep-out's south edge closed for the
       routers) left no pin over the slew limit at SS, TT or FF and no
       router marker: the top's sign-off run at 1140d91 passes electrical
       and routing (``runs/valongo_pim/eco.rst``, Slew fix). The bus
       report's 23 crossing wires inside a lane's M5 obstruction all end on
       their own 1 um pins, 56 to 72 nm inside; with the rule that allows
       that, the report passes at 1140d91.
     - top global route; make signoff at f8cdc40, b0a9abc, 61be977,
       7d914eb and 1140d91; top global route at 743a893
     - closed at 1140d91
   * - G4
     - The north M7 crossing of 1,100 wires, east of the keep-out, fits at
       full track pitch only (68 to 84% of the free M7 tracks) once the
       straps take their share.
     - medium
     - As G3. At f8cdc40 global route ends with no overflow (M7 15% used
       over the die) and detailed route with no marker.
     - top global route; make signoff at f8cdc40
     - open
   * - G5
     - The 1.5% is taken of 0.7 V. At 0.63 V and the same power the
       current is 11% higher and both nets pass 9.45 mV.
     - medium
     - The IR check runs at the typical corner, 0.7 V, with power from the
       typical corner; the specification now says so.
     - sign-off ir
     - fixed in the document
   * - G6
     - The VSS bump at 106.6, 140.9 um stands wholly over the keep-out,
       where only M8 and M9 may run.
     - low
     - The bump array continues over the TSV field on M8 and M9, as the
       first plan's did; the specification now says so. The bump feeds
       sideways over its straps.
     - sign-off ir
     - fixed in the document
   * - G7
     - The plan does not say that the M5 to M7 straps stop at the keep-out.
     - low
     - Stated.
     - grid check (``signoff run`` grid)
     - fixed in the document
   * - G8
     - M5 and M6 straps every 10.8 um give each 10.1 um channel zero or one
       strap of a net, from an offset the plan does not give.
     - low
     - The channels hold only clock buffers and repeaters, fed from the M1
       and M2 rails, which the M5 straps beside the channels feed.
     - sign-off ir
     - open
   * - G9
     - "The lane grid's M6 straps" reads as M6 in the lane, and the plan
       does not say where the lane's own analysis feeds its grid.
     - low
     - Reworded as the top's straps over the lane. The lane's 0.5% is fed
       over its M5 pins' whole length, a different point from the top's
       middle row, so the two figures add conservatively only where the
       lane's worst point lies on its middle row.
     - lane sign-off ir
     - fixed in the document
   * - F1
     - ``hresetn`` falls just after the ``hclk`` edge that raises a register
       request. The slave's reset clears ``request_index`` and
       ``request_write`` while the ``clk`` end can still act on the request
       for up to two ``clk`` edges, so with 50 ps between the field bits a
       COUNTER_CLEAR write was applied as a STATUS or CONTROL write.
     - high
     - The request fields are loaded only at the address phase of a core
       register transfer and have no reset, so they hold what the request
       was raised with until the next transfer.
     - ``make reset-race``, fabric case (445 phases of ``clk`` against
       ``hclk``, each field bit 50 ps late and 50 ps early)
     - passed
   * - F2
     - ``rst_n`` falls 5 to 19 ps before a ``clk`` edge while a DRAIN is at
       the last broadcast station. With 20 ps of skew on the reset between
       its two op-code flops the code becomes LOAD, and every lane writes
       the station's last beat into a staging word that the reset keeps.
     - high
     - A lane writes its staging only for the LOAD code together with a
       valid gradient beat (``bcast_valid`` with ``bcast_kind`` low), which
       the sequencer sends with every LOAD and never with a DRAIN. A DRAIN
       turned into a MAC operation is dropped by the lane reset before its
       write-back.
     - ``make reset-race``, core case (either op-code bit late, ``rst_n``
       5 to 100 ps before the edge, staging and accumulators compared)
     - passed
   * - F3
     - An asynchronous ``rst_n`` reaches the flops of the ``clk`` end at
       different edges. Falling a few picoseconds before the edge at which a
       register read's acknowledge rises, it found the acknowledge register
       still high and the snapshot's clock gate already closed, so the read
       ended with OKAY and the previous read's value. Falling a few
       picoseconds before the next edge, it dropped the acknowledge while
       ``echo_pending`` still took its old value, so the gate opened again
       and the snapshot took the registers' values after the reset. Either
       way the read ended with OKAY where the ``rst_n`` wire to the
       ``hclk`` synchronizer is long and the acknowledge wire lets ``hclk``
       catch the acknowledge.
     - medium
     - The snapshot's clock gate takes no ``rst_n``, so every edge at which
       an acknowledge can rise also loads the snapshot with the registers'
       values from before the reset. A flop without a reset,
       ``acknowledged``, holds from the acknowledge until ``request_c``
       falls, and keeps the gate closed and the request from acting again
       for that whole time, whichever edge the reset reaches the
       acknowledge register at.
     - ``make reset-race``, read cases (20 ps between the acknowledge's and
       the snapshot's reset, and ``echo_pending``'s reset 20 ps after the
       acknowledge register's; ``rst_n`` and acknowledge wires within the
       crossing's bounds, every ``hclk`` phase)
     - passed
