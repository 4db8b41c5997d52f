Wolin-MXIQ block specification
==============================

``mxiq`` is the matrix issue queue and tile register file that sits beside the matrix unit of one core. It takes
matrix instructions from decode before they retire, renames their tiles, issues them in order and streams every tile
operation as 16 row accesses to the tile banks. It is one flat ASAP7 block clocked at 900 MHz (1.111 ns) up to
release 1.2, and at 1066.7 MHz (0.9375 ns) from release 2.0 (section Speed grade at 1066 MHz). The ports, the
dispatch word, the APB registers and everything else seen from outside are specified in the interface document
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
Standard cells                      68,174 synthesized, 93,196 routed (release run r09)
Core                                356.400 x 224.640 um
Die                                 360.720 x 228.960 um
==================================  ============================================================

The bank count moves the size most. We synthesized RTL commit bc44c57 flat at 6, 8 and 10 banks (run r02) and got
53,911, 59,170 and 65,636 cells, so each bank adds about 2,600 to 3,200. Six banks come nearest to the target of 50,000 cells, but the
reference model runs the sustained kernel at 79% of the row rate with 6 banks and at 97% with 7 (see
`Sustained kernel`_), so ``NUM_BANKS`` stays at 8. Synthesis keeps the two collar modules apart for placement (see
`Memory test`_), which brings the 8-bank netlist to 68,174 cells, 15,902 of them registers. Layout then adds
29,289 cells, 1,178 of them spare cells, and removes 4,249 synthesized ones in repair (`Cells added in layout`_). The
block of run r08 (flow commit 7044e4e) holds 93,196 standard cells, not counting fill and tap cells. The plan
expected about 6,000 cells from layout; the measured figure is nearly five times that.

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

Dispatch to first operand row is therefore 7 cycles against the limit of 9, and the ``latency`` run of the testbench
measures 7 on RTL commit bc44c57. The two spare cycles are kept for layout, in case a long path needs one more
register. The testbench measures the figure as the cycle of the first ``mu_op_valid`` of the compute less its dispatch
cycle.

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
rotation pointer, or the first candidate at or after the pointer if no bank is preferred, wrapping to bank 0 in both
searches, and then moves the pointer one past the chosen bank.
The previous instruction's banks are kept in a register that only a reset clears.

Dispatch also keeps a reserve: ``disp_ready`` is low while ``NUM_BANKS + 1`` tiles or fewer would be free after the
instruction in the rename stage takes its tile (9 tiles at 8 banks). It does not depend on the dispatch word.

Both rules come from the reference model. Rename runs many instructions ahead of the engines, so the banks that the
engines hold at rename time say little about the operations that will run beside the new tile, and with the free list
nearly empty the allocator has no choice to make. The plan's first policy (avoid the banks of operations held in the
engines, no reserve) gives 2,647 bank conflicts and a row rate of 59% on the sustained kernel. The policy above gives
none. Neither rule changes what any instruction computes.

Issue
-----

The queue is written at its tail in the rename cycle, and only the head can issue. The head issues when it is valid
and not squashed, its source ready bits are set and its engine can take it. Each engine holds one active and one
waiting operation, so back-to-back operations on a port have no bubble. The engine's take signal is computed from
registered state, so an operation selected in cycle 2 is always accepted in cycle 3. At most one instruction issues a
cycle. An illegal instruction issues when it reaches the head and completes without touching a tile.

The wakeup leaves in the cycle after the last row of a tile is written and sets the tile's ready bit in every queue
entry that names it and in the scoreboard. The head can issue on it in the second cycle after that write.

Row sequencer
-------------

Engines
~~~~~~~

The compute engine reads row ``r`` of source A and source B in one cycle, for ``r`` = 0 to 15, and sends the pair on
the operand port with the operation word. When A and B are the same tile, one read serves both ports. When they are
different tiles in one bank, row ``r`` of A is read in one cycle and row ``r`` of B in the next, so the operation runs
at half rate. A compute whose row 0 has been read moves into the result writer, which holds up to four operations and
writes their result rows, in order, to rows 0 to 15 of their destinations. A compute reads its row 0 only when the
result writer has room.

The load engine writes the rows taken on ``ld_*`` to its destination. The store engine reads its source and sends
the rows on ``st_*`` with ``st_rob``.

An instruction completes on ``rob_cpl_*`` in the second cycle after its last row is written (compute, load) or taken
by the memory pipeline (store).

Bank arbitration
~~~~~~~~~~~~~~~~

Physical tile ``p`` lives in bank ``p / 4`` at words ``(p mod 4) x 16`` to ``(p mod 4) x 16 + 15``. Each bank serves
one access a cycle. Up to five requests meet in cycle 4: the compute pair, the store read, the load write and the
result write. The arbiter serves them in age order (issue sequence number, compared modulo 64), and a request gets
all the banks it asks for or none, so the compute pair is granted whole. The oldest operation therefore always
progresses and none starves. The model counts a request that loses its bank to another as one bank conflict.

Read ports, credits and skid rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row read granted in cycle 4 is in the north band (or south band) register at the end of cycle 5 and in the port's
output register at the end of cycle 6, so it shows at the pin in cycle 7. The band register is loaded on every read
and cannot hold its row, so every row that is on its way when the port's ready falls must find a place behind the
output register. Each read port (the operand pair and the store port) therefore has its output register with three
skid rows behind it (the sequencer's parameter ``SKID_ROWS``) and works on four credits, one for each of these places.
A credit is taken at the grant and returned when the row is transferred at the pin, and arbitration sees the return
in the next cycle.

The loop from a grant to the next grant on the same credit is four cycles long (grant in cycle 4, transfer in cycle 7,
new grant in cycle 8), so four credits are just enough for one row a cycle. As an example, rows are granted in cycles 4
to 7 and ``mu_op_ready`` falls in cycle 7. The row of cycle 4 waits in the output register, and the rows of cycles 5, 6
and 7 arrive one a cycle behind it and fill the three skid rows. No credit is left, so no row is granted in cycle 8, and
none is lost or repeated. The plan had two skid rows and counted the band register as a place to wait (Design review,
BR-1).

Input ports and skid registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ld_*`` and ``mu_res_*`` each have a two-entry skid register in front of the write crossbar. Their ready comes from
registers. It is high in a cycle when the skid register holds at most one row at the start of the cycle. ``ld_ready``
also needs a load in the load engine (active or waiting) that still needs rows, and ``mu_res_ready`` depends on the
skid register alone, so it is high also while the block is idle. A row taken in cycle ``t`` is written from cycle
``t + 1`` on, when its bank is granted. With one write a cycle the skid register holds one row and the ready stays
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

The reference model runs the kernel through the engines and the allocator at 8 banks (``python3 model/mxiq_model.py
kernel``). Its first iterations are shown below (bank of each stream, result latency 4). The weights stay in bank 0,
and the five streams of an iteration never share a bank with each other or with the neighbouring iterations' streams
that overlap them.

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

Over a window of 2,088 cycles the model moves one row a cycle on every port (``row_rate_pct`` 100) with no bank
conflict. The same holds for result latencies from 1 to 22 cycles (``--latency``), and beyond that the rate drops
(98.8% at 23 cycles, 97.5% at 24, 96.3% at 25, 87.3% at 31). At 9 and 10 banks (``--banks``) the kernel runs at full
rate up to a result latency of 24 cycles (97.9% at 25, 87.3% at 31). At 6 and 7 banks it
cannot, because the weights and the other streams need about seven banks at once (97% at 7 banks, 79% at 6). The
``workload`` run of the testbench measures ``row_rate_pct`` 100 over 2,048 cycles on RTL commit bc44c57.

Memory test
-----------

Every macro has a collar: one mux level at its address, data and enable pins, selected by ``bist_active``, and a
comparator that taps its read data without sitting in the read path. The controller broadcasts address, a data
background bit and enables, pipelined through one register near each macro row, and runs March C- with every bit of a
word written alike. March C- has six elements and ten operations a word: up (w0), up (r0, w1), up (r1, w0), down (r0,
w1), down (r1, w0), either (r0).

The macros are tested in three groups, spread over the floorplan. Bank ``b`` belongs to group ``b mod 3``, and the two
payload macros belong to group 0. The payload macros act only on addresses 0 to 31 of the 64-word march.

=====  ==============================  ======  ===============  ======
Group  Macros at 8 banks               Count   Macro power      Cycles
=====  ==============================  ======  ===============  ======
0      payload lo and hi, banks 0,3,6  8       19.6 mW          640
1      banks 1, 4, 7                   6       18.0 mW          640
2      banks 2, 5                      4       12.0 mW          640
=====  ==============================  ======  ===============  ======

A group takes 64 words x 10 operations = 640 cycles at one access a cycle, and the controller goes on to the next
element and the next group without a gap. A run adds one cycle at the start, which clears the collars' fail bits, and
nine at the end, in which the last accesses pass the broadcast register and the collars, and the collars return to
the functional path. A run therefore takes 1 + 3 x 640 + 9 = 1,930 cycles, as the ``bist`` run of the testbench
measures on RTL commit bc44c57, against the limit of 5,000. The group count is a parameter of the controller
(``NUM_GROUPS``) and does not follow ``NUM_BANKS``. Six groups would take 3,850 cycles and still be within the limit.

``bist_active`` passes two registers on its way to the collar muxes, so the controller drops it two cycles before the
busy flag falls. Every collar is then back on the functional path before the ports reopen, and the first payload write
after a run is not lost (Design review, BR-3).

A run is started over APB only while the block is idle. While it runs, the functional logic is held in its reset
state and every input ready is low. Tile contents are undefined after a run.

Synthesis keeps the collar modules (``mxiq_sram_collar`` and ``mxiq_regfile_collar``) apart. Flattened, it merged the
address and enable muxes of the two macros of a bank, which sit in opposite halves of the die, and no placement could
keep that logic within 10 um of both (Design review, BR-4). Keeping them apart costs about 9,000 cells (59,170 to
68,174). In layout each collar is held in a fence along its macro's pin edge, from the 0.54 um halo out to 9 um, over
the height of the macro. The payload macros face each other across a channel too narrow for cells, so their fences lie
above and below the pair. A fence also takes the buffers that repair puts on the macro's inputs and the macro's own
clock buffer. The worst collar cell of run r08 (flow commit 7044e4e) sits 9.30 um from its macro's pins, against the
limit of 10 um (9.26 um in run r07).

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
flops have no asynchronous reset, so the synchronizer output is a synchronous reset everywhere else but at the APB
side's request register (below). In test mode the synchronizers are bypassed so that scan controls the reset. Every
output valid and ready is gated with its own domain's asynchronously asserted reset, so none is high from the moment
the reset asserts, before any clock edge.

The APB crossing is a request and acknowledge handshake through two-flop synchronizers, with the data held stable until
acknowledged. The BIST start and done flags cross the same way. A core reset sets a flag on the APB side at once,
however short the reset, and the flag is released two ``pclk`` edges after the core side leaves reset. Only the
flag's two-flop synchronized copy, which is ``STATUS`` bit 4, drives the completer's decisions. The completer ends
with ``apb_pslverr`` every core access in which bit 4 is up, and marks a BIST run as aborted. Its outputs come from
``pclk`` registers, so ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` change only on rising edges of ``pclk`` (or
with ``presetn``).

The same core reset clears the request to the core side at once, and the request cannot be raised again until the
flag is released. A request that the APB side raised after the reset began, before it saw the reset, therefore never
reaches the core side. After its reset the core side takes a request only once it has seen it low, so no start is
taken from before or during a reset, and no run is left running after one. The core side's answer data changes only
when it takes a new request and is held through its reset, so an answer given before the reset is returned intact.
The outcome of each reset alone is given in the interface document (Resets).

Scan
----

Full scan puts 16,048 flops on 16 chains of 1,003 flops in the layouts of releases 1.0 and 1.2 (runs r08 and r21),
and 16,047 on chains of 1,002 or 1,003 in the repaired layout (run r29), well within the 10% balance: the 15,895
scan flops of the repaired netlist and the 152 spare flops. The plan expected about 560 flops a chain, but the netlist has 15,902
registers, most of them in the 512-bit port registers, skid rows and band registers. The seven flops left off the chains are the two stages of each of the three
reset synchronizers and the APB side's request to the core side, which have an asynchronous clear and no scan twin in
the kit. Test mode holds the request to the core side low.

The chains are stitched by location after global placement, in 16 stripes of equal count from south to north, and
each starts and ends on the east edge at its own ``scan_in`` and ``scan_out`` bit. No chain ends on a synchronizer.
Once the clock tree is built, each chain is stitched again in the order of the tree (``flow/scan_restitch.tcl``): it
keeps its flops, its ports and its stripe, the APB flops lead as before, and the rest follow their clock paths, so
that flops on one leaf, and leaves on one branch, follow each other. Stitched by location alone, neighbours on a
chain hung on branches that part a median 130 ps up the tree, and hold repair padded 3,976 of their links (run r14);
stitched again, 53 (run r15, and the same 53 in the layout of release 1.2, run r21). ``make check-scan`` shifts every chain of the routed netlist, and the hand-off's scan
description is written from it. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper in synthesis, which layout
sizes (section Clock tree), and the layout moves the test enable of every gate that synthesis infers (1,436 on the
RTL of release 1.2) onto ``scan_en``.

Each collar folds its macro's input pins through XOR trees into observation flops (``obs_q``, eight for a bank macro
and four for a payload macro, 136 in all), and the read-data registers behind the crossbar are scan flops, so the
logic around every macro stays observable. Nothing reads the observation flops until the chains are stitched, so the
floorplan step marks them to be kept, and the scan swap releases them.

Floorplan
---------

The floorplan script derives the outline from the synthesized netlist, at 48% utilization of cells and macros over
the core and an aspect of 1.6:1, and it does so on every run until the outline is fixed at RTL freeze. It counts every flop at the area of its scan twin and allows 12% more cell area for
the clock tree, hold and repair buffers. At 8 banks, on RTL commit bc44c57 and flow commit aab4334:

=================================================  ==============  ===========================
Item                                               Planned         Measured, run r08 (routed)
=================================================  ==============  ===========================
16 bank macros, 33.25 x 46.8 um each               24,898 um2      24,898 um2
2 payload macros, 6.08 x 16.8 um each              204 um2         204 um2
Standard cells with scan, plus 12% for layout      12,917 um2      13,988 um2, 21.3% more
                                                                   than the scan netlist
Tap and end cells                                  not counted     220 um2
Total                                              38,019 um2      39,310 um2
Core at 48%                                        79,206 um2      80,062 um2 at 49.1%
=================================================  ==============  ===========================

A 1.6:1 rectangle of 79,206 um2 is sqrt(79,206 x 1.6) = 356.0 um wide. The width is rounded up to 356.400 um, a
multiple of the 0.432 um grid that placement sites and M5 tracks share, and the height, 356.4 / 1.6 = 222.75 um, is
rounded up to 224.640 um on the 2.16 um grid of rows and M4 tracks. With a 2.16 um margin on each side the die is
360.720 x 228.960 um. After routing, cells and macros fill 49.1% of the core, because layout added 21.3% to the
scan netlist's 11,533 um2 of cells, not the 12% that was allowed, and the spare cells take 143.5 um2 of that. The
frozen outline leaves the block 1.1 points over the target after routing, and at 47.8% after placement.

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

A macro row is 8 x 33.25 = 266 um of macros. The pairs stand back to back and flush with the core edges, so the four
channels of a row share the remaining 90.4 um. That is 22.6 um each, rounded down to 22.464 um on the 0.432 um grid.
A channel holds the two collar fences of its pair (9 um each from the pin edges) and the first read-mux level, which
may share the fences, beside 1,042 macro pins. The two macro rows take 2 x 46.8 = 93.6 um of the height, and the
131.04 um left go to the bands: 34.56 um south, 46.08 um in the middle and 50.40 um north. The payload macros face each
other in the middle band just west of the centre line. Halos are 0.54 um on a macro's pin edge and 1.08 um elsewhere,
and soft blockages 4.32 um deep keep the channel mouths clear for routing.

The second read-mux level picks one of four pairs in the north band for the operand ports and in the south band for
the store port, and registers the row there. Write data fans out from the result registers in the north band and the
load registers in the south band to every channel of its half. Pins are bit-ordered along the north and south edges in
the same halves. Signals that cross a macro row use M5 to M7 over the macros. The floorplan script finds the macros by
master and instance name, and it stops on a netlist with another bank count, since only 8 banks are drawn.

Global routing of flow commit aab4334 leaves 158 tracks over the derated capacity, all on M6 in the first routing
cells inside each macro's pin edge, where M6 is the only free horizontal layer. The router clears them and finishes
with no violation. Before the collar fences the count was 556 (run r03). In run r07 (flow commit 03394fc), with the
payload macros' own M6 straps, the count is 166, 112 of them on M6 and 39 on M7, and the router again finishes with
no violation. With the spare cells and the hold delay cells it is 176 in run r08, again with no violation after
routing.

Spare cells
~~~~~~~~~~~

The block carries spare gates so that a late logic fix can be made in metal alone. They are placed in 38 groups
after global placement (flow/spare_cells.tcl): a row of ten groups along the middle of each band, 35.6 um apart, and
one at the centre of each of the eight macro channels. Every register of the routed block of run r08 lies within
30.0 um of a group, against the 40 um that we aim for. A group is 31 cells in a cluster about 5 um across:

=====================  =======  =====================================================================
Cell                   Count    Use in a fix
=====================  =======  =====================================================================
``INVx2``              4        inverting a condition, or the select of the mux
``BUFx2``              2        restoring drive on a long or heavily loaded net
``NAND2x1``            4        gating a condition, the most common fix
``NOR2x1``             4        gating with the other polarity
``AOI21x1``            2        a gated term folded into an existing AND-OR
``OAI21x1``            2        the same with the other polarity
``AOI22x1``            1        two gated terms
``OAI22x1``            1        two gated terms, other polarity
``AO22x1``             2        a 2:1 mux with one inverter (the kit has no mux cell)
``SDFHx1`` (LVT)       4        a pipeline stage or a state bit
``TIELOx1``            5        ties for the inputs, at most 12 inputs each
=====================  =======  =====================================================================

The gates are mostly two-input cells, because a late fix usually adds or drops one condition, and the flops are a
third of the area, because a fix that needs a new state bit or a retimed stage has nowhere else to find one. All
1,178 cells take 143.5 um2, 1.04% of the other 13,845 um2 of cells in run r08. Their inputs, and the flops' data pins, are tied
low through the group's tie cells, and their outputs are left open. The gates and ties are kept from repair. The
flops are taken off the clock before the tree is built and joined afterwards to the leaf nearest to them, as the
macros are, and they are on the scan chains, so they are shifted like every other flop and stay scanned once a fix
uses one. Every cell is named ``spare_<group>_<kind>_<index>``, with groups ``s0`` to ``s9``, ``m0`` to ``m9`` and
``n0`` to ``n9`` in the south, middle and north bands from west to east and ``c0`` to ``c7`` in the channels, the
lower row first, so a fix script finds a group with ``get_cells spare_n3_*``. ``flow/spare_report.tcl`` reports the
groups and the register farthest from them for a layout.

``flow/eco_spare.tcl`` makes a metal-only change on a routed build from a change list. It runs from ``eco.mk``
with the Makefile of commit 98cbe0c (``make eco`` with ``ECO_LIST``), and is not part of the build at later commits. A list line ``spare NAME KIND SIGNAL...`` takes the nearest unused spare of that kind to the
pins it joins, moves its inputs from the tie net to the named signals and gives its output a new net ``eco_NAME``;
``rewire INSTANCE PIN SIGNAL`` moves a pin to a signal, and ``splice`` puts a buffer or inverter in front of an
input pin. A signal is a port (through its input buffer), a pin as it was before the change (a flop's ``D`` pin
names its old next state) or an earlier spare. The script finds every name in the routed database and checks the
whole list before it changes anything; it refuses clock nets and names that the block does not have. It then routes
the touched nets again inside an incremental global route, and the flow's final stages write the views and the GDS.
No cell is added, removed, moved or resized. Its report gives the logic of the change, the spares with their group
and distance, the pins moved and the nets changed.

The rehearsal r10 put two spare buffers in front of the two scan inputs with the least hold at FF of the release
layout; it stays a record and is not part of any release. Release 1.1 (below) is the first change made with the
spare gates, and uses 34 of them.

Power grid and IR drop
----------------------

Signals route on M1 to M7. M8 and M9 carry power only.

=================  =======================  =============  ==========
Layer              Use                      Width (um)     Pitch (um)
=================  =======================  =============  ==========
M1, M2             cell rails                0.018          0.54
M5                 straps                    0.12           5.4
M6                 straps                    0.288          10.8
M7                 straps                    0.544          10.8
M8, M9             power mesh                2.0            6.0
M5 over banks      macro grid on M4 pins     0.12           5.4
M5 over payload    macro grid on M4 pins     0.216          1.08
M6 over payload    macro grid, to M7         0.288          2.16
=================  =======================  =============  ==========

The drop is set by two spans of thin metal: the rails out to the nearest M5 strap, and the mesh out from each bump.
M5 straps 5.4 um apart keep every rail within 2.7 um of a strap, and M8 and M9 are filled with straps as wide as the
deck allows. The block is fed at the chip's bump sites on M9, a checkerboard at a 36 um pitch with 27 sites a rail, so
the block's 3% is counted from M9 down and the drop above M9 is budgeted at chip level.

A payload macro is a sixth of a bank macro's area, but sign-off's power run gives it nearly a bank macro's power. With
M5 alone over it, its current ran up to 5 um along thin M5 to the core's M6 straps, and sign-off run r05 read 21.5 mV
of VSS drop there against about 12 mV around it. Wider M5 straps over the payload macros take more cuts from their M4
stripes, and M6 straps of their own every 2.16 um shorten the M5 run to about 1 um and reach the core's M7 straps.

3% of 0.7 V is 21 mV a rail. The grid is sized for the functional case: all 16 bank macros at 3 mW and the two
payload macros at 0.8 mW (49.6 mW), the specification's estimates, plus the logic, about 167 mW in all at TT.
Sign-off's own analysis takes each macro's power from its Liberty view and the workload's activity instead, about
6.0 mW a bank macro and 5.8 mW a payload macro in run r05, so its drop is the more pessimistic figure. The BIST groups are
then checked on that grid, each with only its own macros on. The cells keep their functional power in every case,
which is more than a BIST run draws, because the functional logic is held in reset then. The flow's own analysis
(``make ir-groups``) gives, on the signed-off layout of run r08 (flow commit 7044e4e):

=========  ======  ===========  ==================  ==================
Case       Macros  Macro power  VDD drop            VSS drop
=========  ======  ===========  ==================  ==================
func       18      49.6 mW      17.8 mV (2.54%)     17.5 mV (2.49%)
group 0    8       19.6 mW      17.5 mV (2.50%)     17.1 mV (2.44%)
group 1    6       18.0 mW      17.0 mV (2.43%)     16.6 mV (2.37%)
group 2    4       12.0 mW      16.9 mV (2.41%)     16.5 mV (2.35%)
=========  ======  ===========  ==================  ==================

The worst case leaves 3.2 mV of the 21 mV (3.0 mV in run r07). Its worst point is a collar cell of the low payload macro, 2 um north
of the macro's top edge, where the core's straps end at the payload grid's halo; the cause has not been traced
further. On flow commit aab4334, before the payload grid had straps of its own, the same analysis read 16.8 mV
(2.40%), worst at a bank collar. Sign-off's own analysis on run r08, with the
macros at their Liberty power, reads 10.4 mV (1.49%) on VDD and 14.2 mV (2.02%) on VSS, both worst at the low
payload macro (21.5 mV on VSS in run r05, before the payload grid was changed). The macro figures are the specification's estimates and the logic's share
does not come from the workload's activity, so every figure here is an estimate. On the earlier grid of run r03, with
the same bump sites, sign-off's IR check found 13.9% on VDD and 16.5% on VSS.

Clock tree
----------

The clock enters at the middle of the west edge. The tree builder makes a tree of BUFx12-class buffers (``BUFx16f`` at
the root, then ``BUFx12f``, ``BUFx8`` and ``BUFx4``) under a skew bound of 40 ps, which keeps the port registers well
inside the 56 ps (5% of the period) allowed around the mean clock arrival. ``make clock-structure`` reports the tree
of a routed build at SS and FF. In run r08 the root buffer stands beside the pin at (2.9, 120.6) um, and the first
branch is a ``BUFx12f`` at (70.0, 118.4) um, 76.6 um of wire from the pin (73.4 um Manhattan, 66.0 um of it on M6),
which the clock leaves 65.5 ps after the pin at SS. Both of its children stand at the centre of the middle band, at
(161.1, 124.3) and (164.9, 124.6) um, 104.5 and 106.5 ps from the pin, and the tree spreads out from there. Nominal
insertion delay, midway between the early and late arrival, in ps:

=========================  ========  ======================  ======================
Sinks                      Count     SS min / mean / max     FF min / mean / max
=========================  ========  ======================  ======================
South band                 3,907     328.5 / 344.6 / 370.0   203.0 / 212.7 / 230.4
South macro row channels   133       331.2 / 353.0 / 367.7   204.3 / 218.2 / 229.1
Middle band                4,622     323.4 / 349.1 / 366.1   203.9 / 215.6 / 229.9
North macro row channels   177       341.5 / 351.3 / 360.9   207.8 / 219.3 / 227.7
North band                 7,123     328.0 / 341.5 / 360.1   201.7 / 210.3 / 227.8
Macro clock pins           20        336.6 / 356.6 / 366.9   212.4 / 220.4 / 227.8
All registers              15,962    323.4 / 344.7 / 370.0   201.7 / 212.6 / 230.4
=========================  ========  ======================  ======================

The registers west and east of the centre line arrive at 346.5 and 342.8 ps on average at SS, so the east channel
columns are not late (Design review, DR-13). The plan asked for the clock to be taken to the centre of the middle band
and distributed from there, and the tree builder's tree does that in its first two levels. A root buffer placed at the
centre by hand, with the tree builder working below it from the same placement, made the tree slower: 414 to 441 ps of
latency against 391 to 408 ps, by the tree builder's own report on the placement of flow commit 6aa691a. Of the 20
worst setup paths of run r08, 19 start at input ports (``ld_valid``, ``st_ready``, ``disp_valid``), which launch at
their external delay from the mean arrival and share no clock path with their capture register, so their clock OCV
(27 to 30 ps) falls only with the insertion delay. The worst (+44.1 ps in the flow's timing) runs from rename's result
tag to the free list and shares the clock down to the third level (139.9 ps), which gives back 21.1 ps of OCV. A centre
root would lower neither, so the tree builder's tree is the structure of the block. Its latency moves with the
placement by some tens of picoseconds (332.6 ps on average at SS in run r07, 344.7 ps in run r08), and the port budgets
follow it, since they count from the mean arrival.

The figures above are those of release 1.0's layout. Synthesis puts in 1,436 clock gates, all ``ICGx1``, which
drives its eleven flops or so only through buffers. Up to release 1.1 the flow barred every gate from sizing, and the
tree builder hung 2,037 of its 2,743 buffers behind the gates, with leaves of three or six flops (run r14). From
release 1.2 on the tree builder sizes the gates (``ICGx2`` to ``ICGx4``, the double-height ``DC`` gates stay barred),
and they drive their flops directly: 530 tree buffers, 321 to 347 ps of latency at SS, and 1.6 mW less clock power
in the workload (run r15).

The macros' clock pins are taken off the clock before the tree is built, so that the builder does not make them a
tree of their own. Afterwards each of the 20 macro clock pins (one on each bank macro, two on each payload macro) is
driven by its own copy of the buffer that drives the nearest register leaf, fed from the same net and placed in the
collar fence. A macro clock pin loads as much as fifty registers. Hung on the leaf itself in run r03, it made the leaf
and its registers late, and hold repair padded every path into them (14,783 hold buffers, 7,294 with the copies).

The 152 spare flops are taken off the clock in the same way and hung afterwards on the leaf whose nearest register
lies closest to them. On the placement of flow commit e2beb59 the tree's latency was 391 to 408 ps with them in it
and 380 to 400 ps without them.

The core reset synchronizer sits in a small fence beside ``rst_n`` at the end of a branch, where the leaf comes about
80 ps after the mean arrival. Its flops launch the reset gating of every output valid and ready, so they are clocked
one level up the tree.

Cells added in layout
---------------------

``make cell-breakdown`` counts the cells of a routed build by the step that added them, from the name of each cell and
the stage at which it first appears, and sorts the hold buffers by the endpoints that they pad. Run r07 is the
signed-off layout before the spare cells, and run r08 the one with them and with the hold delay cells at the data
ports:

=========================  ==================  ==================
Step                       Run r07             Run r08
=========================  ==================  ==================
Port buffers               2,753               2,744
Hold delay at data ports   none                1,022
Design repair              11,056              9,970
Setup repair               5,177               6,732
Clock tree                 3,117               2,724
Hold repair                7,085               4,806
Spare cells                none                1,178
Tie and scan-out cells     114                 113
Post-route repair          0                   0
Synthesized cells kept     63,555              63,907
Placed cells               92,857              93,196
=========================  ==================  ==================

Hold buffers by endpoint class, with the hold slack at their endpoints at FF in the ``func`` mode:

==============================  ============  ============  =================================
Endpoints                       Run r07       Run r08       Slack at FF, r08, min / median
==============================  ============  ============  =================================
Macro inputs                    43            28            30.7 / 53.9 ps
Scan shift (SI pins)            3,025         4,105         12.3 / 29.7 ps
Functional, from input ports    3,953         571           20.2 / 42.3 ps
Functional, to output ports     13            47            42.7 / 45.2 ps
Functional, register to reg.    51            55            21.5 / 46.7 ps
==============================  ============  ============  =================================

The rows on ``ld_data`` and ``mu_res_data`` enter skid registers whose enables come from ``ld_valid`` and
``mu_res_valid``. Their minimum input delay of 0 from the mean arrival needs some 30 ps of hold delay at FF. Hold
repair put it on the register's D pin, which the enable path shares, and in run r07 three buffers there cost the worst
setup path (``ld_valid`` into the load skid) 85 ps at SS. A hold delay cell (``HB4xp67``) behind each of the 1,024
data port buffers now holds the data alone, with no change to the hold margin of 10 ps. The class fell from 3,953
buffers to 571. On the same flow otherwise the worst setup in the flow's timing went from +8.5 to +35.0 ps with the
delay cells (flow commit 6aa691a), and run r08 reads +44.1 ps.

The macro inputs need little. The macros' clock arrives a median 6.2 ps after the launching registers at FF, so an
earlier macro clock could save at most these 28 buffers. The scan shift class has a cause in the layout that the
signed-off flow does not fix yet. The chains are stitched by location after global placement, before the tree exists,
so neighbours on a chain often hang on different leaves. Of the 2,390 links with hold buffers in run r08, one has both
flops on one leaf, and their clock paths part a median 130.0 ps before the capture flop, against 22.7 ps for the links
without buffers. ``flow/scan_restitch.tcl`` stitches each chain again after the tree, in the order of the clock
paths, keeping its flops, ports and stripe. On the placement of run r08 it took the hold buffers from 4,806 to 1,484,
every chain still shifted in ``make check-scan``, and the wire grew 2%, but the routed block read +24.9 ps of setup at
SS against +44.1 ps (run r08x). The clock was within 1.1 ps of run r08's. The loss came from hold repair, which this
time put a buffer (42 ps at SS) between ``ld_valid`` and its port buffer, on the path of the worst setup endpoints.
Run r20 rebuilt run r08x and traced the buffer to one endpoint: the load skid's ``head_valid`` register, five gates
from the port, whose clock arrived 56.2 ps after the port budgets' reference register in the global-route stage's
estimate at FF, so that it read +4.6 ps of hold against the 10 ps margin. Repair put the delay on the port's wire,
which every path of ``ld_valid`` shares; no other endpoint of the port was under the margin. Every endpoint with a hold buffer ends well above the 10 ps
margin (a median of 30 to 54 ps), because each repair round pads what the previous one left.

From release 1.2 on the switch is on, the tree builder sizes the clock gates (section Clock tree), and the paths that
only test mode opens are repaired under the shift constraints after the tree, on failing paths alone, and again
after detailed routing. The wires from the input ports to their buffers are kept from repair, so hold delay for an
input goes behind its port buffer, at the loads that need it: in run r18 ``head_valid`` takes a buffer at its own D
pin and no hold buffer stands on the wires of ``ld_valid`` (run r20). Run r14 laid out the RTL of release 1.2 with the flow of release 1.1, run r15
with these changes, and run r21 is the release call of release 1.2, whose flow adds the router's last repair pass
with ``test_mode`` free:

=========================  ==================  ==================  ==================
Step                       Run r14             Run r15             Run r21, release
=========================  ==================  ==================  ==================
Port buffers               2,795               2,788               2,788
Hold delay at data ports   1,024               1,023               1,023
Design repair              7,913               8,576               8,576
Setup repair               4,720               4,151               4,151
Clock tree                 2,764               530                 530
Hold repair                4,691               674                 674
Post-route repair          0                   0                   18
Spare cells                1,178               1,178               1,178
Added in layout            25,198              19,034              19,052
Placed cells               92,089              86,064              86,082
Utilization after routing  48.8%               47.9%               47.90%
=========================  ==================  ==================  ==================

Of the 674 hold buffers of run r15, 53 pad scan links, 437 paths from input ports and 135 macro inputs. No hold
buffer stands on the wires of ``ld_valid``, and setup at SS reads +29.2 ps in the flow's timing. ``make
check-cells`` holds a build to at most 20,000 cells added and 1,000 hold buffers on scan paths, and fails on the
breakdown of release 1.1's layout.

Timing budgets
--------------

Every port is registered inside the block, and no path runs combinationally from an input to an output. The external
delays of the functional ports are the specification's, and those of the test ports are the project's. The time left
inside the block is the period less the setup uncertainty (1,111 - 33 = 1,078 ps) less the external delay, and the port
register's clock may differ from the mean by up to 56 ps.

============================  ================  ===============  =================================
Interface                     External delay    Left inside      Inside, after a 56 ps clock skew
============================  ================  ===============  =================================
Dispatch, commit              445 ps            633 ps           577 ps
Branch resolution             610 ps            468 ps           412 ps
Matrix unit                   390 ps            688 ps           632 ps
Load and store                555 ps            523 ps           467 ps
APB (10 ns)                   4,000 ps          5,967 ps         5,911 ps
Scan data, func and bist      555 ps            523 ps           467 ps
Scan, resets, shift (10 ns)   5,000 ps          4,967 ps         4,911 ps
============================  ================  ===============  =================================

Scan data gets half the period in every mode, because the chains start and end on the east edge. In the shift mode
the functional ports keep their functional budgets against the 10 ns clock. The branch port is the tightest, so the
``br_*`` pins sit at the west edge next to rename, and the tag is registered before it fans out. The internal paths
estimated at SS with OCV are:

=================================================================  ============
Path                                                               Estimate
=================================================================  ============
Macro read (218 ps plus 10%), crossbar to the north band register  about 615 ps
Sequencer register through arbitration and collar mux to address   about 530 ps
Result register to macro write data in a far channel               about 450 ps
Registered tag to every mask register and 16 checkpoints           about 450 ps
Dispatch register through rename to queue and payload write        about 700 ps
=================================================================  ============

Every functional path leaves at least 350 ps of the 1,078 ps, so the functional logic needs no timing exception. The
one exception inside a clock is on the collar observation flops. They sit at the end of the sequencer's address path,
behind the collar mux, and miss setup at 1.111 ns by about 360 ps. Their only readers are the scan inputs of the next
flops on their chains and ``scan_out``, which matter only while ``scan_en`` is high, so setup into them is false in
``func`` and ``bist`` (``constraints/observation.sdc``). Their capture is timed in the shift mode at 10 ns,
and hold stays timed. A structural check of the layout (``make check-observation``) proves that every observation
flop drives nothing else.

Hold into the macros is thin. The macro's hold time is 50 ps on every input, and with 8 ps of hold uncertainty a path
into it needs 58 ps. The shortest path (a register in the channel through the collar mux) was estimated at about 66 ps
at FF, a margin of 8 ps, and any clock skew between that register and the macro's clock pin adds to it or takes from
it. Repair therefore adds hold buffers until every path keeps 10 ps of slack, and the channels leave room for them.
The macro timing views are typical only, so every figure that rests on them is an estimate.

The flow's own timer gives these results on the routed and extracted block of flow commit aab4334, with no negative
slack anywhere:

=========  ===============  =============  =============
Mode       Setup, SS (ps)   Hold, SS (ps)  Hold, FF (ps)
=========  ===============  =============  =============
``func``   +54.5            +24.8          +10.2
``bist``   +54.5            +24.8          +10.2
``shift``  +324.2           +25.9          +7.1
=========  ===============  =============  =============

Sign-off's own timing of the layout of release 1.0 (run r09, the layout of run r08, flow commit 7044e4e), extracted, with 5% OCV, at every corner, with
run r07 (flow commit 03394fc) beside it:

=========  ===============  =============  =============  =============  =================
Mode       Setup, SS (ps)   Hold, SS (ps)  Hold, TT (ps)  Hold, FF (ps)  r07 setup / hold
=========  ===============  =============  =============  =============  =================
``func``   +49.5            +27.5          +17.5          +10.5          +56.7 / +8.7
``bist``   +49.5            +27.5          +17.5          +10.5          +56.7 / +8.7
``shift``  +3,980           +27.5          +17.5          +9.9           +3,952 / +8.6
=========  ===============  =============  =============  =============  =================

The worst setup path of runs r08 and r09 runs from ``st_ready`` into the store port's output buffer, and that of run r07 from
``ld_valid`` into the load skid's head register, whose enable reaches 512 data flops. Both are port paths, whose
budget counts from the mean clock arrival.

The SLVT share stays at or below 28% of the cells, and LVT is unrestricted. Synthesis and layout use LVT and RVT
cells only.

Testbench figures
-----------------

The testbench prints ``FIGURE row_rate_pct`` (the sustained kernel above), ``FIGURE dispatch_to_operand_cycles`` (a
compute dispatched with the queue empty and every port ready, 7 expected) and ``FIGURE bist_cycles`` (the ``CYCLES``
register after a run, 1,930 expected at 8 banks).

RTL freeze
----------

The RTL is frozen at commit bc44c57. From then on an RTL change needs a reason from a report, a review or a failing
test. Commit b6f9394 folds the change of release 1.1 (section Release 1.1) into ``rtl/`` and ``tb/``, and its RTL is
the RTL of release 1.2. A later change of the RTL needs a reason from a report, such as a fanout that a register in
the RTL would cut, and must keep the function exactly. No such change was made: ``rtl/``, ``tb/`` and ``models/``
are at release 1.2 (commit cf503e7) as commit b6f9394 left them, and the recovery of release 1.2 is all in the
layout. At the freeze every run of the testbench passes, coverage is 99.4% of lines and 98.5% of branches, 30 of 30
mutants and 20 of 20 control mutants are caught, and the routed layout meets setup and hold in the flow's own
timing.

The outline of the freeze is the one the floorplan script derives from that RTL at 48% utilization and 1.6:1:

==================  ===========================
Item                Size
==================  ===========================
Core                356.400 x 224.640 um
Die                 360.720 x 228.960 um
Macro channels      22.464 um
==================  ===========================

The core's width and height are written into the floorplan settings (``FROZEN_CORE`` in flow/config.mk), so that a
later netlist cannot move the outline. The floorplan script still derives the outline from the netlist and prints it
beside the frozen one, and it stops with an error when the derived core is more than 2% larger in area, that is, when
the cells no longer fit at the target utilization. A run with a frozen core of 300.024 x 187.920 um stopped there, as
it must; the frozen netlist derives 356.400 x 224.640 um, the frozen figures.

Release 1.0
-----------

Release 1.0 is commit fa85e98 with RTL commit bc44c57. Its release call, run r09, rebuilt the block from an empty
build folder and ended in SIGNOFF PASS with sign-off's release bars: nothing open, and every main figure equal to
those recorded by the release candidate, run r08. The synthesized netlist and every database of run r09 carry the
same checksums as those of run r08, so each figure that this page gives for run r08 is also that of the released
layout; the sign-off, drop, power, scan and cell figures were measured again in run r09 and came out the same.

Release 1.1
-----------

Release 1.1 changes the APB register block: a write to a read-only register (``ID``, ``STATUS``, ``FAIL`` or
``CYCLES``) ends with ``apb_pslverr`` 1 and has no effect, and the revision field of ``ID`` reads 0x02. The interface
document gives the outcome and the wait states of each case (Writes to read-only registers); release 1.0 ignored
such writes without error and read revision 0x01. ``ID`` and ``STATUS`` answer on the APB side, since their address
decode is there already. ``FAIL`` and ``CYCLES`` answer after the crossing, with the core side's acknowledge, so that
a write to them takes the wait states of a read and ends in a core reset as every core access does.

The change is made as a metal-only ECO on the routed layout of release 1.0, as a block owner makes one after the
layout is frozen. The RTL, testbench, constraints, flow and sign-off configuration of release 1.0 stay as they are,
and ``make`` rebuilds its layout byte for byte:

==========================  ==================================================================================
Part                        How it is made
==========================  ==================================================================================
RTL and testbench           ``eco/apb.patch`` and ``eco/tb.patch``, applied by ``make eco-copy`` to a copy in
                            the ECO build; ``eco/handoff.patch`` does the same for the hand-off's BIST
                            description, whose tables are written again from the patched RTL. The copy is
                            synthesized only as the reference of the equivalence proof.
Layout                      ``make eco``: ``flow/eco_spare.tcl`` makes the change list ``eco/apb.eco`` on the
                            routed database of release 1.0 with 34 spare gates (Spare cells), routes the
                            touched nets again, and the flow's final stages write the views and the GDS.
                            No cell is added, removed, moved or resized.
Base                        ``make base-check`` holds the rebuilt 1.0 layout to the checksums of release 1.0
                            (``eco/release_1.0.sha256``), so that run r09's sign-off of it stands.
ECO build                   Marked by ``make eco``; every flow stage refuses to run there, so that no make
                            call lays the 1.0 RTL out again over the changed layout. It holds the release
                            files that the change keeps (placement DEF, bump sites, the filled layout's SDC,
                            the start DEF) beside the changed layout, for the checks that read them.
Sign-off                    ``signoff/mxiq_eco.toml``: the common part of both layouts with the locked limits
                            (``signoff/mxiq_common.toml``), the patched copy's design description and netlist,
                            a ``[frozen]`` table against the 1.0 layout, goals of no cell added, removed, moved
                            or resized, and three planted faults that each revert one changed term of the copy.
==========================  ==================================================================================

The patched RTL changes the next state of three registers, each on one condition: ``u_apb.error_q`` is set by a write
to ``ID`` or ``STATUS`` taken in ``IDLE`` and by an acknowledged write to ``FAIL`` or ``CYCLES``, and ``rdata_q[0]``
and ``rdata_q[1]`` take the new revision on a read of ``ID``. The change list builds these conditions from register
outputs and buffered ports in spare two-input gates, and feeds each register's old next state into the last gate
before its ``D`` pin. Run r11 records the logic, the spares used (groups m9, m8, m7 and c7, up to 87.5 um from the
logic they join) and the versions of the list. The state register's outputs reach the spares through two spare
buffers, since its flops' single-stage ``QN`` did not meet the slew limit on the long wires.

Run r12, ``make signoff`` from an empty build folder, rebuilt the 1.0 layout equal to release 1.0's checksums, made
the change and ended in SIGNOFF PASS with the ECO configuration: ``frozen`` found no change of ports, placement,
base layers, pins, pin order, outline or the M8 and M9 straps, the goals found no cell added, removed, moved or
resized (75 nets rerouted), ``equiv`` proved the changed netlist equal to the synthesized patched RTL, the patched
testbench passed on the RTL and on both netlists, and the testbench caught each of the three planted faults. Every
check of our own passed on the changed layout with its planted fault, the scan shift through the 16 chains and the
four-state reset check of the changed netlist among them. The change costs timing only where it adds a path: the
least hold at FF falls from +9.9 to +6.1 ps, in the shift mode from ``apb_psel`` to ``u_apb.error_q``, and the
worst setup at SS from +49.5 to +48.0 ps. Of the other figures that runs/signoff.csv records for both layouts, the
wire length grows by 2,000 um (0.13%) and the power in the workload by 0.002 mW, the synthesized netlist of the
patched copy, which is only the proof's reference, has 68,203 cells against 68,156, and the rest are equal.

Release 1.1 is commit 98cbe0c. Its release call, run r13, rebuilt the 1.0 layout from an empty build folder equal to
release 1.0's checksums, made the change, and ended in SIGNOFF PASS with sign-off's release bars: nothing open, and
every figure that run r12 recorded for the ECO configuration equal in the ``record`` check. The changed layout of run
r13 carries the checksums of run r12's, so each figure given here for run r12 is also that of the released layout.
The hand-off package of the changed layout was written and read back by the same call; of its views only the LEF
abstract equals release 1.0's (runs/r13_release.rst).

The patches, the change list and the checksums of release 1.0 that this section names stand at commit 98cbe0c.
Commit b6f9394 folds the change into ``rtl/``, ``tb/`` and the hand-off's BIST description, and the ECO scripts
stay the block's tooling for later changes.

Release 1.2
-----------

Release 1.2 is a new layout of exactly the function of release 1.1, in the same outline and pins and under the
same limits, that gives back the area and power that the layout of releases 1.0 and 1.1 added. Its targets,
against release 1.1:

===================================  ====================  ==============================================
Figure                               Release 1.1           Release 1.2
===================================  ====================  ==============================================
Cells added in layout                29,289                at most 20,000, spare cells included
Hold buffers on scan paths           4,105                 at most 1,000
Utilization after routing            49.10%                at most 48.0%, the utilization of the outline
Power outside the macros             50.765 mW (run r14)   at most 45.68 mW, 90% of release 1.1's
===================================  ====================  ==============================================

The utilization and power targets are goals of the sign-off configuration, and the two cell counts are checked by
``make check-cells``. The power is measured as for release 1.1: the ``workload`` run, mode ``func``, the typical
corner and the macros' estimates. The spare cells stay, and so do the outline and every pin of the LEF abstract.

The changes of the flow are in the sections Clock tree, Scan and Cells added in layout. Run r15 laid the RTL out
with them: 19,034 cells added, 53 hold buffers on scan paths, 47.9% after routing, and 47.69 mW outside the
macros, so the power target is missed. The flops' clock pins take 14.3 mW of it in a workload that loads the row
registers every cycle, and most of the rest is the switching of the crossbars' wires. Placement that gives slack
for area, recovery after routing and placement that keeps none of its own buffering were tried too (run r15), and
none met the target without losing the setup margin. A layout whose every stage prices the power of the workload,
played through the netlist, drew more power, 48.53 and 49.11 mW, added over 22,000 cells and filled 48.4% of the
core (run r19). The target stands in signoff/pending with its best figure.

Run r18, the whole sign-off of the final flow with ``--record`` (commit ef61696), gave the same figures as run r15
but for 18 buffers of the router's last pass: 19,052 cells added, 53 hold buffers on scan paths, 47.90%, 47.69 mW
outside the macros, +42.3 ps of setup at SS and +10.3 ps of hold at FF. It ended in ``SIGNOFF OPEN`` on the power
goal alone.

Release 1.2 is commit cf503e7. Its release call, run r21, laid the block out from an empty build folder, ran the
whole sign-off without ``--release``, since signoff/pending lists the power goal, and ended in ``SIGNOFF OPEN`` with
that goal its one open item. Its layout is that of run r18, and every figure that run r18 recorded was held equal
by the ``record`` check. Every check of the project's own passed with its planted fault, and the hand-off package
was written, read back and compared with release 1.1's: the LEF abstract and the BIST description are byte for byte
release 1.1's, so the outline and every pin's layer and position are unchanged. Release 1.2 is not signed off on
the power goal; every limit of this specification is met.

Speed grade at 1066 MHz (release 2.0)
-------------------------------------

Release 2.0 is the same block at a faster clock. The next chip pairs the core with LPDDR5X-8533, whose command clock
is 8,533 MT/s over 8, 1066.7 MHz, and the core clock stays locked 1:1 to it, so ``clk`` runs at 0.9375 ns in
``func`` and ``bist``. The function is the same cycle for cycle at every port, but for the core reset crossing of
the APB block (Clocks, resets and modes), with the same 8 banks and 18 macros,
the same outline and die, and every signal pin at the same layer and position in the LEF abstract, so that a chip's
floorplan takes the block unchanged. The sections above keep their text for 900 MHz, the clock of releases 1.0 to
1.2; this section states the grade, and where it differs from them, it holds.

The core's other units close to the same share of the shorter cycle, so each port budget keeps its share of the
period at 900 MHz and is rounded up to 5 ps. A macro's power is an energy per access times the clock, so its estimate
scales with the clock ratio, 1.111 / 0.9375 = 1.185:

=====================================  ==============  ======  ================
Item                                   At 1.111 ns     Share   At 0.9375 ns
=====================================  ==============  ======  ================
``clk`` in ``func`` and ``bist``       1.111 ns                0.9375 ns
``disp_*``, ``rob_*``                  445 ps          40.1%   380 ps
``br_*``                               610 ps          54.9%   515 ps
``mu_*``                               390 ps          35.1%   330 ps
``ld_*``, ``st_*``                     555 ps          50.0%   470 ps
Active ``fakeram7_64x256``             3.0 mW                  3.56 mW
Active ``fakeregfile_32x46``           0.8 mW                  0.95 mW
=====================================  ==============  ======  ================

Unchanged: ``pclk`` at 10 ns, scan shift at 10 ns on ``clk``, the APB budget of 4 ns, the uncertainties (33 ps for
setup, 8 ps for hold), the corners, 5% OCV, the 3% drop a rail, M1 to M7 for signals, the cell ceiling, the
testbench goals, the die, and the names of the level, clocks, modes and port prefixes.

The project's own budgets follow. The constraints give the scan data ports half the period in every mode, 468.75 ps
in ``func`` and ``bist``, whose budget is that rounded down to 5 ps, 465 ps. In the shift mode the functional ports
keep their functional budgets (380, 515, 330 and 470 ps) against the 10 ns clock. The port registers stay within 5%
of the period of the mean clock arrival, 46.9 ps. The time left inside the block is the period less the setup
uncertainty (937.5 - 33 = 904.5 ps) less the external delay:

============================  ================  ===============  ===================================
Interface                     External delay    Left inside      Inside, after a 46.9 ps clock skew
============================  ================  ===============  ===================================
Dispatch, commit              380 ps            524.5 ps         477.6 ps
Branch resolution             515 ps            389.5 ps         342.6 ps
Matrix unit                   330 ps            574.5 ps         527.6 ps
Load and store                470 ps            434.5 ps         387.6 ps
APB (10 ns)                   4,000 ps          5,967 ps         5,920.1 ps
Scan data, func and bist      468.75 ps         435.75 ps        388.85 ps
Scan, resets, shift (10 ns)   5,000 ps          4,967 ps         4,920.1 ps
============================  ================  ===============  ===================================

Every path loses 173.6 ps of the period, and the port paths only the block's share of it. The estimates of the
internal paths (section Timing budgets) stay under the 904.5 ps: the macro read to the north band register at about
615 ps, and the dispatch register through rename to the queue and payload write at about 700 ps. Release 1.2 met
1.111 ns at SS with +42.3 ps, with LVT and RVT cells only, so the grade is closed with these levers, in this order,
each judged on a placed or globally routed layout:

1. Threshold. LVT stays the base. SLVT goes only onto cells of failing setup paths, by repair after placement and
   after routing, and stays at or below 28% of the cells of the final layout. Hold buffers, clock-tree cells, spare
   cells and tie cells are never SLVT, because SLVT makes hold at FF worse and leaks most. Every script that reads
   cell views takes them from one list of thresholds.
2. Placement and buffering. Port registers and wide enables (the skid heads behind ``ld_valid`` and ``st_ready``,
   the crossbar selects) are placed and buffered for the new budgets, and their enables may be duplicated in the
   netlist.
3. RTL. A path class that the first two cannot close is changed in the RTL, with the timing report as its reason:
   a duplicated or moved register inside the block, never a new cycle at a port, so the locked testbench passes
   unchanged and dispatch to first operand stays 7 cycles.

Every margin that repair uses is written down with its reason, and none is lowered to reach a target.

Power rises by about the clock ratio and by the SLVT cells' leakage. The drop analysis by BIST group gives every cell
its functional power in every case, and its functional case switches on all 18 macros, so that case bounds every
group: it read 2.60% on VSS at 900 MHz (release 1.2, run r21) and is expected near 3.1% at the new clock, whatever
the number of groups. The grid therefore must carry more metal, on M5 to M7, since M8 and M9 already carry straps at
the widest that the deck allows; each strap change is priced in routing tracks at global route first. The analysis
takes the grouping from the RTL's ``NUM_GROUPS`` and each macro's power from the limits.

Release 1.2 routed at 47.90% utilization, and releases 1.0 and 1.1 at 49.10%, which routed and signed off in this
outline, so the grade may use up to 49.1%. The cap of 20,000 cells added in layout was release 1.2's recovery
target and does not hold for the grade; the cells added are reported by step. Hold at FF grows with faster cells, so
the chains stay stitched after the tree and the hold buffers on scan links stay at most 1,000.

The testbench is locked as release 1.1 runs it, and every run is given the new period.
