Valongo-PIM interface
=====================

Valongo-PIM is driven by the HBM4 channel controller over three north-edge
interfaces on ``clk`` (read data, write data and an in-band command) and
observed over an AHB-Lite register slave on ``hclk`` at the south edge. This
note gives everything that can be seen at those ports and registers, and the
lane's own ports, which the top level drives.

All numbers are little-endian bit fields: ``x[a:b]`` is bits a down to b.
BF16 and FP32 values use the IEEE 754 layouts.

COLUMNS is the number of MAC columns per lane, set in ``pim_pkg``. The
derived sizes used below are:

========  ==========================  =============  =============
symbol    value                       COLUMNS = 4    COLUMNS = 6
========  ==========================  =============  =============
G         ceil(32 / COLUMNS)          8              6
RMAX      min(16, 128 / G)            16             16
P         ceil(COLUMNS / 4)           1              2
========  ==========================  =============  =============

The block is built with COLUMNS = 6, the setting nearest the planned lane
size after the first synthesis (see the runs records).

Top-level ports
---------------

North edge, clock ``clk``:

==============  =====  ======  ==========================================
port            width  dir     use
==============  =====  ======  ==========================================
clk             1      in      core clock, 1.111 ns
rst_n           1      in      core reset, active low
cmd_valid       1      in      command offered
cmd_ready       1      out     command taken at this edge (see below)
cmd_data        64     in      command word
rd_valid        1      in      read-data beat present; no backpressure
rd_data         512    in      read-data beat
wr_valid        1      out     write-data beat present
wr_ready        1      in      controller takes the beat
wr_data         512    out     write-data beat (drained gradients)
==============  =====  ======  ==========================================

South edge:

==============  =====  ======  ==========================================
port            width  dir     use
==============  =====  ======  ==========================================
hclk            1      in      fabric clock, 2.222 ns, asynchronous to clk
hresetn         1      in      fabric reset, active low
hsel            1      in      AHB-Lite slave select
haddr           12     in      byte address
htrans          2      in      transfer type
hwrite          1      in      write
hsize           3      in      transfer size
hready          1      in      bus ready (previous transfer done)
hwdata          32     in      write data
hreadyout       1      out     this slave's ready
hresp           1      out     0 OKAY, 1 ERROR
hrdata          32     out     read data
scan_en         1      in      scan shift enable, 0 in functional mode
scan_in         9      in      chains 0 to 7 (core, one per lane), 8 (fabric)
scan_out        9      out     chain outputs; tied low until scan insertion
==============  =====  ======  ==========================================

A transfer on ``cmd`` completes at a rising edge of ``clk`` where
``cmd_valid`` and ``cmd_ready`` are both high, and on ``wr`` where
``wr_valid`` and ``wr_ready`` are both high. Every rising edge where
``rd_valid`` is high delivers one read beat.

Commands
--------

The opcode is ``cmd_data[3:0]``. Unused fields are ignored and should be
zero.

=======  ======  ==========  ==============================================
opcode   name    read beats  fields
=======  ======  ==========  ==============================================
4'h1     LOAD    B           ``[15:8]`` B - 1 (1 to 256 beats),
                             ``[23:16]`` first staging word S
4'h2     RUN     0           ``[11:8]`` R - 1 (1 to 16 rows),
                             ``[21:16]`` N - 1 (1 to 64 samples),
                             ``[24]`` clear
4'h3     ACT     1           none
4'h4     DRAIN   0           none
other    --      0           always illegal
=======  ======  ==========  ==============================================

LOAD
   Beat k of the command (k = 0 to B - 1) is written to staging word
   (S + k) mod 256 of every lane. Lane j takes ``rd_data[64j+63:64j]``.
   Staging word w of a lane holds gradient elements 4w to 4w + 3, element e
   in bits ``[16(e mod 4)+15:16(e mod 4)]``. Element address 16n + r holds
   dY[n][r] for sample n and row r of that lane.

RUN
   Starts a tile of R rows per lane over samples 0 to N - 1 of the staging.
   With clear set, the first sample overwrites the accumulators; without it,
   every sample accumulates onto what the accumulators hold. A RUN with
   R greater than RMAX is illegal (never the case at COLUMNS = 4 or 6).

ACT
   Carries one activation segment, the next sample of the running tile.
   ``rd_data[16k+15:16k]`` is X[k], k = 0 to 31.

DRAIN
   Reads rows 0 to R - 1 of every lane out over ``wr``, in 2 x R x G x P
   beats (16R at COLUMNS = 4, 24R at COLUMNS = 6), with R taken from the most recent legal
   RUN (RMAX after reset). Draining does not change the accumulators, so a
   tile may be drained twice. Accumulator contents are undefined after power
   up until a clearing RUN has written them.

Tile arithmetic
---------------

Lane L computes, for every sample n of the RUN in order, every row r < R
and every element k < 32::

   acc[r][k] = add(n == 0 and clear ? +0 : acc[r][k], mul(dY[n][r], X[n][k]))

where dY is the lane's own staging and X[n] is the segment of the n-th ACT
of the RUN. X is the same for all lanes.

``mul`` takes two BF16 values and returns an FP32 value:

- A subnormal input is read as zero of the same sign.
- The product of two normal values is exact in FP32 when its exponent is in
  range. An exponent above the FP32 range gives infinity, and a magnitude
  below 2^-126 gives zero, both with the sign of the product.
- Zero times a finite value is a zero with the XOR of the signs. Infinity
  times a nonzero value is infinity. Zero times infinity, and any NaN input,
  gives the canonical NaN 32'h7FC00000.

``add`` takes two FP32 values and returns an FP32 value:

- A subnormal input is read as zero of the same sign.
- Finite sums are rounded to nearest, ties to even. A rounded result of
  magnitude below 2^-126 is flushed to zero with the sign of the exact sum.
  An exact zero sum of operands of opposite signs is +0; (-0) + (-0) is -0.
- Overflow gives infinity with the sign of the sum. Infinity plus a finite
  value is that infinity. Infinities of opposite signs, and any NaN input,
  give the canonical NaN.

The reference model (``model/pim_model.py``) fixes every bit and is the
authority where this text is unclear.

Drain beat order and format
---------------------------

Beats leave in the order of this loop, outermost first: row r = 0 to R - 1,
group g = 0 to G - 1, part p = 0 to P - 1, half h = 0 to 1. The beat for
(r, g, p, h) carries lanes 4h to 4h + 3::

   wr_data[128q + 32i + 31 : 128q + 32i] = acc of lane 4h + q [r][COLUMNS*g + 4p + i]

for q = 0 to 3 and i = 0 to 3. Values beyond COLUMNS within a part are +0.
Element slots at or above 32 (only with COLUMNS = 6) are +0 once any RUN
has written the accumulator word, and undefined before, like its values.

Command acceptance
------------------

Each opcode has a registered ready flag. ``cmd_ready`` is the flag selected
by ``cmd_data[3:0]``, ANDed with ``rst_n``, so it can change within a cycle
when ``cmd_data`` changes. The controller must hold ``cmd_valid`` and
``cmd_data`` until the command is taken. After any command is taken every
flag is low for one cycle, so commands are taken at most every other cycle.

The state that the flags read:

- A RUN is *active* from its acceptance until the sequencer has issued its
  last MAC operation. It *expects samples* until N ACTs have been accepted
  for it.
- A DRAIN is *in progress* from its acceptance until it has issued its last
  accumulator read.
- The *last MAC written* condition holds once the final MAC operation of the
  latest RUN has been written back in every lane (or no RUN has been
  accepted since reset).
- Dispatch credits: 4 minus the segments held in the dispatch FIFO and the
  segments owed (legal ACTs accepted whose beat has not arrived). A segment
  is returned when the sequencer starts its sample. An illegal ACT takes no
  credit.
- Beat queue: at most 8 accepted commands with read beats may be waiting
  for beats (including ones being discarded).

=========  ==================================================================
command    flag high when
=========  ==================================================================
LOAD       beat queue not full and (a RUN expects samples, or no RUN active)
RUN        a RUN expects samples, or (no RUN active and no DRAIN in progress)
ACT        beat queue not full and (no RUN expects samples, or a credit is
           free)
DRAIN      a RUN expects samples, or (no RUN active, last MAC written, and
           no DRAIN in progress)
other      always
=========  ==================================================================

A command is *illegal* when it is taken in a state where waiting could never
make it legal:

- LOAD, RUN or DRAIN while a RUN expects samples, since the samples it
  waits for can only come behind it.
- ACT while no RUN expects samples (a surplus ACT, or no RUN at all).
- RUN with R above RMAX, and any undefined opcode.

An illegal command is taken, has no effect on the tile, and sets
STATUS.ILLEGAL_CMD. Its read beats (B for a LOAD, one for an ACT) are still
owed by the controller and are discarded in order as they arrive, without a
second error.

Read beats
----------

Beats belong to the accepted commands with read beats, in order of
acceptance. A command's beats may arrive from the edge after the one at
which it is taken. A beat at that edge belongs to the commands taken
before it. A beat that arrives when no accepted command owes one is dropped
and sets STATUS.UNEXPECTED_BEAT. LOAD beats may arrive back to back at one
per cycle; every beat of a LOAD is written to the staging at the rate it
arrives. The dispatch FIFO never overflows because ACTs are limited by
credits.

The read valid may drop for any number of cycles between beats (a DRAM row
switch). When the next segment of a running tile has not arrived, the
sequencer issues no MAC operation, so every lane stalls in the same cycle.
Updates already issued complete, no update is lost or repeated, and the
revisit distance of an accumulator entry only grows.

Write beats
-----------

``wr_valid`` and ``wr_data`` come from registers (``wr_valid`` is also ANDed
with ``rst_n``). A beat holds until taken. The controller may hold
``wr_ready`` low for any time. With ``wr_ready`` held high, a DRAIN gives one
beat per cycle after its first beat, less one cycle for each LOAD beat that
arrives meanwhile.

Ordering where requests meet
----------------------------

=================================  ==========================================
requests                           outcome
=================================  ==========================================
LOAD beats while a DRAIN runs      Both proceed, the DRAIN only in cycles
                                   without a LOAD beat to issue. In a cycle
                                   with a LOAD beat to issue the lanes write
                                   the staging, and the DRAIN read waits one
                                   cycle. No beat is lost.
RUN after DRAIN                    RUN is taken only after the DRAIN has
                                   issued its last accumulator read, so the
                                   new tile never overwrites undrained data.
DRAIN after RUN                    DRAIN is taken only once the last MAC of
                                   the tile is written.
LOAD after RUN                     LOAD is taken once the RUN has issued its
                                   last MAC, so staging reads of the tile all
                                   come before the new writes.
Counter increment and clear in     The clear wins; the increment of that
one cycle                          cycle is lost.
Error event and W1C of the same    The event wins; the bit stays set.
bit in one cycle
=================================  ==========================================

Register slave
--------------

AHB-Lite, 32-bit word registers at these byte addresses. Only word accesses
(``hsize`` = 3'b010) to an aligned address are supported.

=======  =============  ======  ============================================
address  name           access  content
=======  =============  ======  ============================================
0x000    ID             RO      ``[31:8]`` 24'h50494D, ``[7:4]`` 1 (version),
                                ``[3:0]`` COLUMNS
0x004    CONTROL        RW      ``[0]`` COUNT_EN, 1 after reset; counters
                                count only while it is 1
0x008    STATUS         RO/W1C  ``[0]`` ILLEGAL_CMD (sticky, W1C),
                                ``[1]`` UNEXPECTED_BEAT (sticky, W1C),
                                ``[4]`` a RUN is active,
                                ``[5]`` a RUN expects samples,
                                ``[6]`` a DRAIN is in progress,
                                ``[7]`` beats of a legal LOAD are owed,
                                ``[10:8]`` dispatch credits free (0 to 4)
0x00C    COUNTER_CLEAR  WO      write 1 to ``[0]`` clears MAC_OPS, ``[1]``
                                STALL_CYCLES, ``[2]`` TILES; reads 0
0x010    MAC_OPS        RO      cycles in which a MAC operation was issued
0x014    STALL_CYCLES   RO      cycles inside a tile's MAC phase with no MAC
                                operation issued
0x018    TILES          RO      RUNs that have issued their last MAC
=======  =============  ======  ============================================

Unlisted bits read 0. The counters are 32 bits wide and wrap. A tile's MAC
phase runs from the cycle of its first MAC operation to the cycle of its
last. A row of a sample takes G MAC operations and makes 8 x 32 useful MACs
(slots at or above 32 are not MACs), so over whole tiles
``(256 / G) x MAC_OPS / (MAC_OPS + STALL_CYCLES)`` is the block's MAC rate in
MACs per cycle (32 at the peak with COLUMNS = 4, 42.7 with COLUMNS = 6).

Responses:

- ID is served on ``hclk`` with no wait state, in any core state.
- Every other listed register lives on ``clk``. A read takes a snapshot of
  the register at one ``clk`` edge through a request and acknowledge
  handshake, and a write is applied the same way; the slave inserts wait
  states (``hreadyout`` low) meanwhile: 5 to 8 wait states at the nominal
  clocks, and at most 5 ``hclk`` plus 6 ``clk`` cycles at any ratio, after
  either reset too. A counter read gives the value of one ``clk`` cycle,
  never a mix. STATUS, the sticky bits and the counters follow the ports
  within 2 ``clk`` cycles.
- A write to a read-only register is ignored and completes with OKAY. For
  ID this takes no wait state; for the ``clk`` registers it takes the same
  handshake as any other access.
- A write that has completed with OKAY has been applied on ``clk``. A core
  reset that follows clears it like any other core state.
- An unlisted address, a size other than a word, or an unaligned address
  gets the two-cycle ERROR response.
- The core reset is seen on ``hclk`` two to three ``hclk`` cycles after
  ``rst_n`` changes. While the core is in reset as seen there, every access
  to a ``clk`` register, new or already waiting, ends with the two-cycle
  ERROR response, and a waiting write has no effect.
- IDLE and BUSY transfers get a zero-wait OKAY.

Resets
------

Both resets may be asserted asynchronously but must be deasserted
synchronously to their own clock, and both clocks must run while either
reset is low. Inside its own domain each reset acts at clock edges.

=================  ===========================================================
reset              effect
=================  ===========================================================
``rst_n`` alone    Sequencer, FIFOs, stations, lanes' control, status and
                   counters return to their reset state. ``cmd_ready`` and
                   ``wr_valid`` are low while ``rst_n`` is low and
                   ``cmd_ready`` stays low until every lane has left reset
                   (at most 4 cycles after ``rst_n`` rises). Read beats during
                   the reset are dropped without a flag. Staging and
                   accumulator contents are kept, apart from the
                   write-backs that the reset drops (see below), and the
                   tile is lost. AHB accesses to core registers end with
                   ERROR (see above); ID still reads.
``hresetn`` alone  The AHB slave and the ``hclk`` end of each crossing return
                   to idle; a transfer in progress is abandoned. ``hreadyout``
                   is high from the first ``hclk`` edge of the reset. The ``clk`` end of the crossing
                   returns to idle and no register write or clear is applied
                   unless its request was already acknowledged. The core and
                   its registers are not affected.
both               Both of the above.
=================  ===========================================================

Minimum lengths: ``rst_n`` and ``hresetn`` each low across at least 8
rising edges of ``clk`` and 4 of ``hclk``. These cover the two-stage lane
reset pipeline, the broadcast stations and the two-flop reset
synchronizers at each end of the crossings, with one cycle of margin for
the unknown phase between the clocks.

The controller must not deliver beats of commands accepted before a core
reset; any that arrive after it are unexpected and flagged.

Work in flight at a core reset ends as follows. Edges are counted on ``clk``
from the first rising edge at which ``rst_n`` is low, which is edge 0.

- An accumulator write-back taken at edge 2 or earlier completes. Every later
  one is dropped, and its accumulator word keeps its old value. A word is
  never partly updated.
- When the segment of a RUN's first sample arrives at edge t (``rd_valid``
  high at that edge) and no LOAD beat arrives during the sample, the MAC
  operation of row r and group g is the i-th of the sample (i = G r + g,
  from 0) and is written back at edge t + 12 + i. A reset whose edge 0 is
  edge t + d therefore keeps the first d - 9 operations of the sample, none
  when d is below 10.
- DRAIN reads in flight are dropped with the rest of the drain path. No beat
  of a DRAIN accepted before the reset is offered on ``wr`` after it, and
  the accumulators are unchanged.
- A LOAD beat that arrived at edge -4 or earlier is written to the staging.
  Later ones may be lost. No staging word is partly written.
- A DRAIN accepted after the reset reads rows 0 to RMAX - 1 as the
  completed write-backs left them.
- An access to a ``clk`` register whose address phase is taken while
  ``rst_n`` is low ends with ERROR, because the ``clk`` end does not answer
  during the reset. A read that ends with OKAY returns a value from before
  the reset, and no access started before the reset is applied after it.

Lane ports
----------

The lane ``pim_lane`` is driven only by the top. All its ports are on
``clk``; its inputs come from registers of the column station and its outputs
are registers.

================  =====  ===  ===============================================
port              width  dir  use
================  =====  ===  ===============================================
clk               1      in   core clock
rst_n             1      in   synchronous reset, from the top's pipeline
lane_id           3      in   tied at the top, 0 to 7
scan_en           1      in   scan shift enable
scan_in           1      in   chain input
scan_out          1      out  chain output; tied low until scan insertion
bcast_valid       1      in   bcast_data carries a beat this cycle
bcast_kind        1      in   0 gradient (LOAD), 1 activation (ACT)
bcast_data        512    in   beat
op_code           2      in   0 NOP, 1 LOAD, 2 MAC, 3 DRAIN
op_row            4      in   row r
op_group          4      in   group g (MAC, DRAIN)
op_sample         6      in   sample n (MAC)
op_first          1      in   MAC: add the product to +0 (clear)
op_half           1      in   DRAIN: lanes with lane_id[2] equal to it act
op_part           1      in   DRAIN: part p of the accumulator word
drain_valid       1      out  drain_data valid this cycle
drain_data        128    out  drain word
================  =====  ===  ===============================================

Operations, as captured at the lane's operation register (edge E0):

LOAD
   ``bcast_valid`` is 1 and ``bcast_kind`` 0. The lane writes
   ``bcast_data[64 lane_id + 63 : 64 lane_id]`` to staging word
   ``{op_sample, op_row[3:2]}``.

MAC
   When ``bcast_valid`` and ``bcast_kind`` are 1 (the first operation of a
   sample), the operand register is loaded with ``bcast_data`` at E0 and this
   operation already uses the new segment. Column c (c < COLUMNS) computes
   element k = COLUMNS x op_group + c with dY = staging element
   16 x op_sample + op_row and X = operand element k, and updates
   accumulator word op_row x G + op_group. Slots with k of 32 or more are
   written as +0.

DRAIN
   Only lanes with ``lane_id[2] == op_half`` act. They read accumulator word
   op_row x G + op_group and present its part op_part (values 4p to 4p + 3,
   +0 beyond COLUMNS) on ``drain_data``, with ``drain_valid`` high, in the
   cycle after edge E2 (two cycles after the operation register).

Accumulator macro m holds columns 2m (bits 31:0) and 2m + 1 (bits 63:32).
The lane registers the accumulator and staging addresses at the macro pins
at E0, reads both macros at E1 and writes back by E8 at the latest, so an
operation on the same entry issued 8 cycles later reads the updated value.
The sequencer never issues two MAC operations on one entry less than
8 cycles apart; with R x G below 8 it pads each sample with NOPs.
