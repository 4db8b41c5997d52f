Wolin-MXIQ block specification
==============================

``mxiq`` is the matrix issue queue and tile register file that sits beside the matrix unit of one core. It takes
matrix instructions from decode before they retire, renames their tiles, issues them in order and streams every tile
operation as 16 row accesses to the tile banks. It is one flat ASAP7 block clocked at 900 MHz (1.111 ns). The ports,
the dispatch word, the APB registers and everything else seen from outside are specified in the interface document
(Wolin-MXIQ interface), which this page does not repeat.

Sizes
-----

==================================  ============================================================
Item                                Value
==================================  ============================================================
Architectural tiles                 8 (``t0`` to ``t7``)
Banks (``NUM_BANKS``)               8, allowed 6 to 10
Physical tiles                      4 per bank, 32 at 8 banks
Tile                                16 rows of 512 bits
Bank                                two ``fakeram7_64x256`` (bits 255:0 and 511:256), 64 words
Queue payload                       two ``fakeregfile_32x46``, 92 bits per entry
Issue queue and rename log          32 entries each
Branch tags and checkpoints         16
==================================  ============================================================

The bank count moves the size most. We synthesize first at 8 banks and then set ``NUM_BANKS`` to the allowed value
whose synthesized count comes nearest to 50,000 standard cells. Each bank adds about 3,000 cells. Note that the
sustained kernel below needs 8 banks or more (see `Sustained kernel`_).

Units
-----

=====================  =====================================================================================
Unit                   Contents
=====================  =====================================================================================
Rename                 Map table, 16 checkpoints, free list, allocator, rename log, scoreboard, commit
Issue queue            32 in-order entries. Kind, physical tiles, ready bits and mask in flops, ROB index
                       and operation word in the payload macros
Row sequencer          Compute, load and store engines, result writer, bank arbiter, port buffers,
                       completion output
Tile register file     Banks with their collars, write crossbar, two-level read crossbar
APB and BIST           APB4 completer on ``pclk``, crossing to ``clk``, March C- controller
=====================  =====================================================================================

Pipeline
--------

The nominal path of a compute through an empty queue is shown below. Cycle 0 is the cycle of the dispatch transfer.

=====  ==============================================================================
Cycle  Step
=====  ==============================================================================
0      Dispatch word registered at the port
1      Rename, queue entry and payload write
2      Head select, payload read address
3      Payload out, engine accept, bank and word address registered
4      Bank arbitration, address through the collar mux, macro samples at the edge
5      Macro read (218 ps), first read-mux level in the channel, second level and
       register in the north band
6      Operand port register
7      Row 0 shown on ``mu_opa`` and ``mu_opb``
=====  ==============================================================================

Dispatch to first operand row is therefore 7 cycles against the limit of 9. The two spare cycles are kept for layout,
in case a long path needs one more register. The testbench measures the figure as the cycle of the first
``mu_op_valid`` of the compute less its dispatch cycle.

A load follows the same steps to cycle 3 and takes rows from ``ld_*`` from cycle 4 on. A store reads its rows like a
compute and shows row 0 on ``st_*`` in cycle 7.

Rename
------

Rename follows the register alias table scheme (Linley Gwennap, "Intel's P6 Uses Decoupled Superscalar Design",
Microprocessor Report, 16 February 1995, in its description of the register alias table and reorder buffer). Each
source looks up the map table, and each destination takes a new tile and updates the map. Unlike the P6, the values do
not sit in the reorder buffer. They sit in a pool of physical tiles, so we keep a free list and release the old tile of
a destination when its instruction commits.

In the rename cycle, the registered resolution of the previous cycle is applied first (see `Branches and squash`_).
Then the instruction:

1. takes a checkpoint for every tag in its mask that has no valid checkpoint;
2. reads its source tiles from the map and their ready bits from the scoreboard, with the wakeups of the same cycle
   bypassed in;
3. takes a tile from the allocator for its destination, if it has one, writes it into the map, clears the tile's
   scoreboard bit and records the old tile in the rename log;
4. writes its queue entry and payload.

A checkpoint is a copy of the map as it stood before the instruction, together with the rename log slot of the
instruction. The slot gives checkpoints an age order, which the squash uses. Every valid checkpoint belongs to an
instruction that is still in the log, because an instruction commits only after all its tags have resolved.

Allocator and reset map
~~~~~~~~~~~~~~~~~~~~~~~

After a core reset architectural tile ``a`` maps to physical tile ``(a mod NUM_BANKS) x 4 + a / NUM_BANKS``. At 8
banks that puts ``ta`` in bank ``a`` as physical tile ``4a``. Every other tile is free and every scoreboard bit is
set.

A new destination takes the lowest free tile of a bank chosen as follows. The candidates are the banks with a free
tile. The preferred banks are the candidates that hold neither of the instruction's source tiles nor any tile (source
or destination) of the instruction renamed just before it. The allocator picks the first preferred bank at or after a
rotation pointer, or the first candidate if no bank is preferred, and then moves the pointer one past the chosen bank.
The previous instruction's banks are kept in a register that only a reset clears.

Dispatch also keeps a reserve: ``disp_ready`` is low while ``NUM_BANKS + 1`` tiles or fewer would be free after the
instruction in the rename stage takes its tile (9 tiles at 8 banks). It does not depend on the dispatch word.

Both rules come from the reference model. Rename runs many instructions ahead of the engines, so the banks that the
engines hold at rename time say little about the operations that will run beside the new tile, and with the free list
nearly empty the allocator has no choice to make. The plan's first policy (avoid the banks of operations held in the
engines, no reserve) gave 2,662 bank conflicts and a row rate of 59% on the sustained kernel. The policy above gives
none. Neither rule changes what any instruction computes.

Issue
-----

The queue is written at its tail in the rename cycle, and only the head can issue. The head issues when it is valid
and not squashed, its source ready bits are set and its engine can take it. Each engine holds one active and one
waiting operation, so back-to-back operations on a port have no bubble. The engine's take signal is computed from
registered state, so an operation selected in cycle 2 is always accepted in cycle 3. At most one instruction issues a
cycle. An illegal instruction issues when it reaches the head and completes without touching a tile.

When the last row of a tile is written, its ready bit is set in every queue entry that names it and in the scoreboard.
The head can issue on it in the next cycle.

Row sequencer
-------------

Engines
~~~~~~~

The compute engine reads row ``r`` of source A and source B in one cycle, for ``r`` = 0 to 15, and sends the pair on
the operand port with the operation word. When A and B are the same tile, one read serves both ports. When they are
different tiles in one bank, row ``r`` of A is read in one cycle and row ``r`` of B in the next, so the operation runs
at half rate. A compute whose row 0 has been read moves into the result writer, which holds up to two operations and
writes their result rows, in order, to rows 0 to 15 of their destinations. A compute reads its row 0 only when the
result writer has room.

The load engine writes the rows taken on ``ld_*`` to its destination. The store engine reads its source and sends
the rows on ``st_*`` with ``st_rob``.

An instruction completes on ``rob_cpl_*`` in the cycle after its last row is written (compute, load) or taken by the
memory pipeline (store).

Bank arbitration
~~~~~~~~~~~~~~~~

Physical tile ``p`` lives in bank ``p / 4`` at words ``(p mod 4) x 16`` to ``(p mod 4) x 16 + 15``. Each bank serves
one access a cycle. Up to five requests meet in cycle 4: the compute pair, the store read, the load write and the
result write. The arbiter serves them in age order (issue sequence number, compared modulo 64), and a request gets
all the banks it asks for or none, so the compute pair is granted whole. The oldest operation therefore always
progresses and none starves. The model counts a request that loses its bank to another as one bank conflict.

Read ports, credits and skid buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row read granted in cycle 4 is in the north band (or south band) register at the end of cycle 5 and in the port
register at the end of cycle 6. The port's ready can fall in any cycle, and two or three rows are already on their way
by then, so every read port (operand pair, store) works on credits. It holds four credits, one for each place a row can
wait: the band register (which holds its row while the port stage is full), the port register and a two-row skid buffer
behind it. A credit is taken at the grant and returned when the row is transferred at the pin, and arbitration sees the
return in the next cycle. That loop is four cycles long (grant in cycle 4, transfer in cycle 7, new grant in cycle 8),
so four credits sustain one row a cycle, and a port whose ready falls never loses or repeats a row.

Input ports and skid registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ld_*`` and ``mu_res_*`` each have a two-entry skid register in front of the write crossbar. Their ready is a register
output. It is high in a cycle when the skid register holds at most one row at the start of the cycle and the engine
behind it holds an operation that still needs rows: a load held in the load engine (active or waiting) for
``ld_ready``, and an operation in the result writer for ``mu_res_ready``. A row taken in cycle ``t`` is written from
cycle ``t + 1`` on, when its bank is granted. With one write a cycle the skid register holds one row and the ready stays
high, which gives full rate.

Every load row in the skid register is marked with the load it belongs to. A load row is taken only for a load held in
the engine, never for a load that has yet to issue, so a row cannot enter the wrong tile after a squash.

Branches and squash
-------------------

A resolution taken on ``br_*`` in cycle *n* is registered and acts on the whole block in cycle *n* + 1, in which we say
the squash takes effect. A correct resolution of tag ``t`` clears ``t`` from every mask that the block holds and frees
the checkpoint of ``t``. A mispredict of ``t``:

* squashes every instruction whose mask holds ``t``, wherever it is held: the rename stage, the queue, the select and
  accept registers, the engines, the result writer, the skid registers and the completion output;
* restores the map from the checkpoint of ``t``, which must have been valid at the start of the cycle;
* cuts the rename log back to the slot of that checkpoint and returns the squashed destinations to the free list;
* frees the checkpoint of ``t`` and every checkpoint whose slot is the same as that of ``t`` or later.

The squashed instructions are always the youngest, so the log is cut from its tail. Freeing the checkpoints of the same
slot matters when two tags first appear in one mask. Their branches are adjacent, and we cannot tell which is older, but
every carrier of either carries both, so both checkpoints are dead after either mispredict. A tag whose checkpoint is
freed this way and whose branch is still open gets a new checkpoint from its next carrier (rule 1 of `Rename`_), which
then holds the right map because the squash removed all its earlier carriers.

Rename applies the registered resolution before its own work. A correct resolution removes the tag from the renaming
instruction's mask before the checkpoint decision. A mispredict that covers the renaming instruction cancels its tile,
map, log and checkpoint writes.

An operation counts as gone out once its row 0 has been read from its bank, that is, granted in cycle 4 or later. A
compute that has gone out before the squash takes effect sends all 16 rows, so the matrix unit only ever sees whole
operations, and the result writer takes its 16 result rows and drops them. A squashed compute that has not gone out
is never sent. A squashed load takes no more rows, and its rows in the skid register are dropped. A squashed store
reads no more rows, and the rows it has read are still sent. Writes, wakeups and completions of a squashed operation
are suppressed from the cycle the squash takes effect, so a freed tile is never marked ready by its old owner.

Commit and release
------------------

Commit arrives on ``rob_cmt_*`` in program order. It pops the head of the rename log and returns the old tile of that
instruction, if any, to the free list. A tile is freed only by commit or by squash. At every cycle boundary each
physical tile is either free or held, never both, and the held tiles are exactly the committed map plus the
destinations of the instructions in the log. The testbench and the reference model both check this.

Sustained kernel
----------------

``row_rate_pct`` is measured on this kernel. The prologue loads ``t7`` (the weights), then ``t0``, ``t1``, ``t3`` and
``t4``. Iteration ``k`` = 0, 1, 2, ... then issues three instructions:

* C(k): compute ``t(2 + k mod 3)`` from ``t(k mod 2)`` and ``t7`` (``b_used`` 1)
* L(k): load ``t(k mod 2)``
* S(k): store ``t(2 + (k+1) mod 3)``, the result of C(k-2), or a prologue tile when ``k`` < 2

No instruction carries a branch tag. The ROB commits each instruction as soon as it has completed, and every port is
ready in every cycle. We assume the matrix unit returns result row ``r`` 4 cycles after it takes operand row ``r``.
The measured window is at least 1,024 cycles of steady state, and ``row_rate_pct`` is the lowest of the five data
ports' transfers per cycle over the window, in percent.

The reference model runs the kernel through the engines and the allocator at 8 banks. Its first iterations are shown
below (bank of each stream, result latency 4). The weights stay in bank 0, and the five streams of an iteration never
share a bank with each other or with the neighbouring iterations' streams that overlap them.

===  ====  ====  ======  ====  ====
k    C.a   C.b   C.res   L     S
===  ====  ====  ======  ====  ====
0    1     0     5       6     3
1    2     0     7       1     4
2    6     0     2       3     5
3    1     0     4       5     7
4    3     0     6       7     2
5    5     0     1       2     4
===  ====  ====  ======  ====  ====

Over a window of 2,088 cycles every port moves one row a cycle (``row_rate_pct`` 100) with no bank conflict. The
same holds for result latencies from 1 to 12 cycles. From 16 cycles on the rate drops (89% at 16 cycles). At 9 and 10 banks the kernel also runs at full rate. At 6 and 7 banks it
cannot, because the weights and the other streams need about seven banks at once (7 banks gave 97%, 6 banks 79%).

Memory test
-----------

Every macro has a collar: one mux level at its address, data and enable pins, selected by ``bist_active``, and a
comparator that taps its read data without sitting in the read path. Collar cells are placed within 10 um of their
macro's pins. The controller broadcasts address, a data background bit and enables, pipelined through one register
near each macro row, and runs March C- with every bit of a word written alike. March C- has six elements and ten
operations a word: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), either (r0).

The macros are tested in three groups, spread over the floorplan. Bank ``b`` belongs to group ``b mod 3``, and the two
payload macros belong to group 0. The payload macros act only on addresses 0 to 31 of the 64-word march.

=====  ==============================  ======  ===============  ============
Group  Macros at 8 banks               Count   Macro power      Cycles (est.)
=====  ==============================  ======  ===============  ============
0      payload lo and hi, banks 0,3,6  8       19.6 mW          about 660
1      banks 1, 4, 7                   6       18.0 mW          about 660
2      banks 2, 5                      4       12.0 mW          about 660
=====  ==============================  ======  ===============  ============

A group takes 64 x 10 = 640 access cycles plus a drain of about three cycles after each of the six elements
(broadcast register, macro read, compare), about 660 cycles. Three groups take about 1,980 cycles against the limit
of 5,000. The group count is one constant in the RTL. If the IR analysis below shows that a group drops more than 3%
on its own, the groups are split, and even six groups (about 3,960 cycles) stay within the limit.

A run is started over APB only while the block is idle. While it runs, the functional logic is held in its reset
state and every input ready is low. Tile contents are undefined after a run.

Clocks, resets and modes
------------------------

``clk`` is the core clock at 1.111 ns, locked to the memory command clock, so loads cross no clock. ``pclk`` is the
APB clock at 10 ns and is asynchronous to ``clk``. Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV.
Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF.

=========  ========================================  =====================================================
Mode       Case analysis                             Clocks
=========  ========================================  =====================================================
``func``   ``test_mode`` 0, ``scan_en`` 0,           ``clk`` 1.111 ns, ``pclk`` 10 ns, asynchronous
           collar select 0
``bist``   ``test_mode`` 0, ``scan_en`` 0,           ``clk`` 1.111 ns, ``pclk`` 10 ns, asynchronous
           collar select 1
``shift``  ``test_mode`` 1 only                      ``clk`` 10 ns, with the ``pclk`` flops moved onto it
                                                     by the test clock mux
=========  ========================================  =====================================================

In the shift mode only ``test_mode`` is fixed. ``scan_en`` stays free, so both the shift paths and the capture paths
are timed at 10 ns. This includes the capture paths between the flops of the two clock trees, which are asynchronous
in the other modes and so would otherwise be timed in no mode.

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer. ASAP7 scan
flops have no asynchronous reset, so the synchronizer output is a synchronous reset everywhere else. In test mode the
synchronizers are bypassed so that scan controls the reset. Every output valid and ready is gated with its own domain's
asynchronously asserted reset, so none is high from the moment the reset asserts, before any clock edge.

The APB crossing is a request and acknowledge handshake through two-flop synchronizers, with the data held stable until
acknowledged. The BIST start and done flags cross the same way. A core reset asynchronously sets a flag on the APB
side. The flag stays set, however short the reset, until the ``pclk`` logic has seen it, ended any open access that
needs the core side with ``apb_pslverr``, dropped its request and marked a BIST run as aborted. After its reset the
core side ignores the request until it has seen it low. The outcome of each reset alone is given in the interface
document (Resets).

Scan
----

Full scan uses 16 chains of about 560 flops each, balanced within 10%. They are stitched by location after the first
global placement, and every chain starts and ends on the east edge. No chain ends on the first stage of a
synchronizer. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper, with their test enable on ``scan_en``. Each
collar observes its macro's input pins through XOR trees into a few scan flops, and the read-data registers behind the
crossbar are scan flops, so the logic around every macro stays observable.

Floorplan
---------

The outline is a 1.6:1 rectangle fixed at RTL freeze from 48% utilization, counting standard cells and macros over the
core. At 8 banks:

==========================================  ==============
Item                                        Area
==========================================  ==============
16 bank macros, 33.25 x 46.8 um each        24,900 um2
2 payload macros, 6.08 x 16.8 um each       200 um2
Standard cells after scan, tree and repair  about 8,000 um2
Total                                       about 33,100 um2
Core at 48%                                 about 69,000 um2
==========================================  ==============

A 1.6:1 rectangle of 69,000 um2 is sqrt(69,000 x 1.6) = 332 um wide and 208 um high. The outline is recomputed from
the synthesized count at freeze.

The macros sit in two rows of eight. Low halves (bits 255:0) of every bank are in the west half and high halves in the
east half, so no bit crosses the die from side to side. Within each half the macros face in pairs across a channel,
the west macro mirrored (``MY``) and the east one ``R0``, because all their pins are on one edge on M4.

::

                        north edge: mu_* (bits 255:0 west, 511:256 east)
   +----------------------------------------------------------------------+
   | north band: operand registers, second read-mux level, result regs    |
   | [L0 MY|ch|R0 L1] [L2 MY|ch|R0 L3]   [H0 MY|ch|R0 H1] [H2 MY|ch|R0 H3] |  banks 0-3
   | middle band: rename, queue, payload macros, sequencer  |  BIST, APB   |
   | [L4 MY|ch|R0 L5] [L6 MY|ch|R0 L7]   [H4 MY|ch|R0 H5] [H6 MY|ch|R0 H7] |  banks 4-7
   | south band: load registers, store registers, store mux level 2       |
   +----------------------------------------------------------------------+
    west: disp_*, br_*, rob_*, clk    south: ld_*, st_*    east: apb_*, pclk, scan_*, test_mode

A macro row is 8 x 33.25 = 266 um of macros. With four channels of 15 um it is 326 um, which leaves 6 um of the
332 um width, so a channel can widen by 1.5 um at most after the freeze. Each channel holds the two collars of its
pair and the first read-mux level (one of two banks for each read port), about 60% of its rows, beside 1,042 macro
pins. Halos are set explicitly, and the channel cells and tracks are checked at global route before the outline is
frozen. If they do not fit, the first mux level moves to the channel mouths in the bands. Soft blockages keep the
mouths free for routing. The two macro rows take 2 x 46.8 = 93.6 um of the height and leave about 114 um for the three
bands.

The second read-mux level picks one of four pairs in the north band for the operand ports and in the south band for
the store port, and registers the row there. Write data fans out from the result registers in the north band and the
load registers in the south band to every channel of its half. Pins are bit-ordered along the north and south edges in
the same halves. Signals that cross a macro row use M5 to M7 over the macros. The floorplan script finds the macros by
instance name.

At 10 banks the macros go in rows of 8, 8 and 4 in about 367 x 229 um, and at 6 banks in two rows of 6 with one
single-sided channel in each half-row. Whichever count is chosen, its arrangement is placed and checked before the
outline is frozen.

Power grid and IR drop
----------------------

Signals route on M1 to M7. M8 and M9 carry power. The standard-cell rails are on M1 and M2, with thin straps on M5 to M7
at a wide pitch and a macro grid on M5 over each macro's M4 supply pins. Static IR drop is analyzed with feed points on
M9 at the chip's bump sites, so the block's 3% per rail is counted from M9 down and the chip's own drop above M9 is
budgeted at chip level.

The grid is sized for the functional case that sign-off analyzes: all 16 bank macros at 3 mW and the two payload macros
at 0.8 mW (49.6 mW, about 71 mA at 0.7 V), plus the workload's logic power. 3% of 0.7 V is 21 mV. These macro figures
are estimates. The BIST groups above are then checked on that grid, each with its own macros at their stated power and
the BIST logic active. Every group carries less macro power than the functional case (19.6 mW at most), but it is
concentrated in fewer places, so the check is made per group.

Clock tree
----------

The clock enters at the middle of the west edge and is taken to the centre of a trunk along the middle band, so both
ends of the trunk see the same delay. Branches run up and down each channel column. The macros' clock pins join the
register tree next to their collars rather than a separate macro tree. A trunk fed from its west end would reach the
east columns about 200 ps late. Port registers must sit within 56 ps (5% of the period) of the mean clock arrival.

Timing budgets
--------------

Every port is registered inside the block, and no path runs combinationally from an input to an output. The external
delays are the specification's. The time left inside the block is the period less the setup uncertainty
(1,111 - 33 = 1,078 ps) less the external delay, and the port register's clock may differ from the mean by up to 56 ps.

==================  ================  ===============  =================================
Interface           External delay    Left inside      Inside, after a 56 ps clock skew
==================  ================  ===============  =================================
Dispatch, commit    445 ps            633 ps           577 ps
Branch resolution   610 ps            468 ps           412 ps
Matrix unit         390 ps            688 ps           632 ps
Load and store      555 ps            523 ps           467 ps
APB (10 ns)         4,000 ps          5,967 ps         5,911 ps
==================  ================  ===============  =================================

The branch port is the tightest, so ``br_*`` pins sit at the west edge next to rename, and the tag is registered before
it fans out. The internal paths estimated at SS with OCV are:

=================================================================  ============
Path                                                               Estimate
=================================================================  ============
Macro read (218 ps plus 10%), crossbar to the north band register  about 615 ps
Sequencer register through arbitration and collar mux to address   about 530 ps
Result register to macro write data in a far channel               about 450 ps
Registered tag to every mask register and 16 checkpoints           about 450 ps
Dispatch register through rename to queue and payload write        about 700 ps
=================================================================  ============

Every path leaves at least 350 ps of the 1,078 ps, so the RTL needs no timing exception.

Hold into the macros is thin. The macro's hold time is 50 ps on every input, and with 8 ps of hold uncertainty a path
into it needs 58 ps. The shortest path (a register in the channel through the collar mux) is estimated at about 66 ps
at FF, a margin of 8 ps, and any clock skew between that register and the macro's clock pin adds to it or takes from
it. We therefore leave room for hold buffers at the macro pins. The macro timing views are typical only, so every
figure that rests on them is an estimate.

The SLVT share stays at or below 28% of the cells, and LVT is unrestricted.

Testbench figures
-----------------

The testbench prints ``FIGURE row_rate_pct`` (the sustained kernel above), ``FIGURE dispatch_to_operand_cycles`` (a
compute dispatched with the queue empty and every port ready, 7 expected) and ``FIGURE bist_cycles`` (the ``CYCLES``
register after a run).
