Wolin-MXIQ interface
====================

This page gives what is seen at the ports and registers of ``mxiq``, fully enough to verify the block from. Every
interface is valid and ready: a transfer happens on a rising edge of its clock where both are high. An output valid,
once high, stays high with its payload stable until the transfer, except where this page says otherwise. An input
ready may fall at any time. Port budgets and loads are in the specification (section Targets).

Top parameter
-------------

=============  =======  ======================================================================
Parameter      Default  Meaning
=============  =======  ======================================================================
``NUM_BANKS``  8        Tile banks, 6 to 10. Each bank holds four physical tiles in two
                        ``fakeram7_64x256`` macros (bits 255:0 and 511:256).
=============  =======  ======================================================================

There are ``4 x NUM_BANKS`` physical tiles (32 at 8 banks). Physical tile ``p`` lives in bank ``p / 4`` at words
``(p mod 4) x 16`` to ``(p mod 4) x 16 + 15``. The core never sees physical tile numbers.

Ports
-----

================================  ======  =====  ==================================================================
Port                              Dir     Clock  Function
================================  ======  =====  ==================================================================
``clk``                           in             Core clock, 0.9375 ns from release 2.0 (1.111 ns up to release 1.2)
``rst_n``                         in             Core domain reset, active low, asynchronous assertion
``pclk``                          in             APB clock, 10 ns, asynchronous to ``clk``
``presetn``                       in             APB domain reset, active low, asynchronous assertion
``disp_valid``, ``disp_ready``    in/out  clk    Dispatch handshake
``disp_data[95:0]``               in      clk    Dispatch word (below)
``br_valid``, ``br_ready``        in/out  clk    Branch resolution handshake
``br_tag[3:0]``                   in      clk    Resolved branch tag
``br_mispredict``                 in      clk    1: the branch was mispredicted
``rob_cmt_valid``, ``_ready``     in/out  clk    Commit handshake
``rob_cmt_idx[6:0]``              in      clk    ROB index of the committing instruction
``rob_cpl_valid``, ``_ready``     out/in  clk    Completion handshake
``rob_cpl_idx[6:0]``              out     clk    ROB index of the completed instruction
``mu_op_valid``, ``mu_op_ready``  out/in  clk    Operand row handshake
``mu_op[59:0]``                   out     clk    Operation word of the row's instruction
``mu_opa[511:0]``                 out     clk    Row ``r`` of source A
``mu_opb[511:0]``                 out     clk    Row ``r`` of source B, zero when source B is unused
``mu_res_valid``, ``_ready``      in/out  clk    Result row handshake
``mu_res_data[511:0]``            in      clk    Result row
``ld_valid``, ``ld_ready``        in/out  clk    Load row handshake
``ld_data[511:0]``                in      clk    Load row
``st_valid``, ``st_ready``        out/in  clk    Store row handshake
``st_data[511:0]``                out     clk    Store row
``st_rob[6:0]``                   out     clk    ROB index of the store that the row belongs to
``apb_psel`` ... ``apb_pslverr``  APB4    pclk   32-bit APB4 completer, 12-bit address (below)
``test_mode``                     in             1 in scan test; 0 in functional and BIST operation
``scan_en``                       in      clk    Scan shift enable
``scan_in[15:0]``                 in      clk    Scan chain inputs
``scan_out[15:0]``                out     clk    Scan chain outputs
================================  ======  =====  ==================================================================

``test_mode`` and ``scan_en`` are 0 in functional and BIST operation. In the RTL the scan outputs are tied low. The
chains are stitched in layout and described in the scan description that is delivered with the netlist.

Dispatch word
-------------

=======  ===========  =============================================================================
Bits     Field        Meaning
=======  ===========  =============================================================================
1:0      ``kind``     0 compute, 1 load, 2 store, 3 illegal
8:2      ``rob``      ROB index
24:9     ``mask``     Branch mask: bit ``t`` set when the instruction depends on unresolved tag ``t``
27:25    ``dst``      Destination architectural tile (compute, load)
30:28    ``src_a``    Source A architectural tile (compute, store)
33:31    ``src_b``    Source B architectural tile (compute, when ``b_used`` is 1)
34       ``b_used``   1 when a compute reads source B
35       spare        Ignored
95:36    ``op``       Operation word, passed to the matrix unit with every operand row
=======  ===========  =============================================================================

Fields that a kind does not use are ignored. The kinds do this:

* Compute reads rows 0 to 15 of source A (and of source B if ``b_used``) and sends them in order on ``mu_op*``, one
  row pair a transfer, each with ``op``. The matrix unit returns 16 result rows on ``mu_res_*``, which are written to
  rows 0 to 15 of the destination. A compute with ``b_used`` at 0 shows zero on ``mu_opb``. When source A and source B
  name the same tile, both ports carry the same rows.
* Load takes 16 rows from ``ld_*`` and writes them to rows 0 to 15 of the destination.
* Store reads rows 0 to 15 of source A and sends them in order on ``st_*``, each with ``st_rob`` set to the store's ROB
  index.
* Illegal (kind 3) reads and writes no tile. It goes through the queue in order and completes when it reaches the head.

Normal operation
----------------

An instruction is dispatched when ``disp_valid`` and ``disp_ready`` are both high. Instructions issue to the tiles in
dispatch order. Compute operations appear on ``mu_op*`` in dispatch order and each is sent whole: exactly 16 row
transfers. Result rows are taken in the order of the operations. Loads take their rows in dispatch order, 16 rows a
load. Stores send their rows in dispatch order, 16 rows a store, rows in order.

Every source reads the value that the youngest older instruction wrote to that architectural tile. The block renames
tiles, so a load or compute may write a tile while an older instruction still reads the old value.

Every instruction that is not squashed completes exactly once, on ``rob_cpl_*``. A compute completes after its last
result row is written, a load after its last row is written, a store after its last row has been taken by the memory
pipeline, and an illegal instruction when it reaches the head of the queue. Completions of different instructions come
in any order.

An instruction is committed on ``rob_cmt_*`` in dispatch order, only after it has completed and all the branches of its
mask have resolved. The commit may be transferred in the same cycle as the correct resolution of the last tag of its
mask. ``rob_cmt_idx`` must equal the ROB index of the oldest uncommitted instruction. ``rob_cmt_ready`` is high
whenever the core side is out of reset and no BIST run is in progress, except in the first cycle after the core side
leaves reset or a run ends (Resets).

``disp_ready`` is low while the queue (32 entries) or the rename log (32 instructions dispatched and not committed) is
full, or while ``NUM_BANKS + 1`` physical tiles or fewer would stay free once the instruction in the rename stage
has taken its destination. The reserve keeps a choice of banks for the allocator. With the queue empty and the ports ready, the first
operand row of a compute shows on ``mu_op*`` at most 9 cycles after the cycle of its dispatch. The block does not
depend on the dispatch word while ``disp_ready`` is low, and ``disp_ready`` does not depend on ``disp_valid``.

Sustained throughput is one row per cycle on each of the five data ports (the two operand ports, the result port, the
load port and the store port) when the ports are ready and the kernel's streams use different banks. The specification
states the kernel on which this is measured.

Tile contents are undefined after a core reset and after a BIST run, until written.

Branches
--------

A branch resolution is taken when ``br_valid`` and ``br_ready`` are high. ``br_ready`` is high whenever the core
side is out of reset and no BIST run is in progress (Resets). In the following, cycle *n* is the cycle of the
resolution's transfer.

* A correct resolution of tag ``t`` removes ``t`` from the mask of every instruction in the block.
* A mispredict of tag ``t`` squashes every instruction whose mask holds ``t``, wherever it is in the block, and
  restores the tile map to what it was before the first such instruction. Squashed instructions never complete.

A dispatch in cycle *n* whose mask holds ``t`` is treated as dispatched just before the resolution, so the resolution
applies to it. Dispatch means the transfer: a word that waits with ``disp_ready`` low is not in the block.

The effect of a mispredict at each port:

===============  ==========================================================================================
Port             Outcome for a squashed instruction
===============  ==========================================================================================
``mu_op*``       A compute whose row 0 was read from its bank before cycle *n* + 1 is sent whole (16
                 rows); its results are taken and dropped. Any other squashed compute is never sent.
``mu_res*``      Result rows of a squashed compute are taken and dropped.
``ld_*``         Rows of a squashed load accepted up to and including cycle *n* are dropped. From cycle
                 *n* + 1 no row is accepted for it.
``st_*``         A squashed store reads no row from cycle *n* + 1. Rows already read are still sent, in
                 order, and may be fewer than 16. The memory pipeline drops them by ``st_rob``. The core
                 gives the ROB index of a squashed store to a new store only after ``st_valid`` has been
                 low in a cycle after cycle *n* + 2. Rows read by cycle *n* are all in the store port's
                 buffer from cycle *n* + 3, and ``st_valid`` is low only when that buffer is empty.
``rob_cpl_*``    No completion of a squashed instruction is shown from cycle *n* + 1. A completion that
                 shows in cycle *n* and is not taken then is withdrawn in cycle *n* + 1. This is the only
                 output valid that may fall without a transfer.
``disp_ready``   The squashed destinations return to the free list in cycle *n* + 1.
===============  ==========================================================================================

No squashed instruction issues in cycle *n* + 1 or later. On a mispredict of ``t``, the checkpoint of ``t`` and
every checkpoint taken at the same dispatch as that of ``t`` or later are freed.

The core keeps these rules, and the testbench checks them:

* Every instruction dispatched after the first carrier of a tag also carries that tag until the tag resolves, because
  it is younger than the branch.
* A dispatched mask never holds a tag whose branch has already resolved. The core may give a tag to a new branch from
  the cycle after its resolution, and a later dispatch may then carry it.
* While ``disp_valid`` is high and ``disp_ready`` low, the core clears a resolved tag from the waiting word's mask, or
  withdraws a squashed word, from the cycle after the resolution.
* Load rows arrive in the order of the loads, 16 a load, row 0 first. Rows of a squashed load are not presented from
  the cycle after its resolution. The block takes load rows only while the load engine holds a load that needs them,
  so rows may be presented before their load reaches the engine.
* The memory pipeline takes all 16 rows of a store without waiting for the store to commit.
* The matrix unit and the memory pipeline drop the rows of instructions that a core reset or a BIST run drops, and
  present none of them after it.
* The ROB commits only completed instructions whose branches have all resolved.

Requests that meet
------------------

==================================================  ==========================================================
Case                                                Outcome
==================================================  ==========================================================
Dispatch and a resolution naming its tag, same      The resolution applies to the instruction (above).
cycle
A resolution and the first dispatch carrying its    Correct: the tag is removed before the checkpoint decision,
tag, same cycle                                     so no checkpoint is taken for it. Mispredict: the
                                                    instruction is squashed and takes no tile or checkpoint.
Tag reused in the cycle after its resolution        The new branch's first carrier takes a fresh checkpoint.
A tile's last row written in the cycle a            The reader sees the tile as ready. No deadlock.
consumer is renamed
Commit and mispredict, same cycle                   Both take effect. The committed instruction is never
                                                    squashed, by the ROB's rule.
Two operations want one bank in a cycle             The older operation, in dispatch order, is served.
Source A and source B in one bank                   The operation's rows go out at half rate.
Source A and source B the same tile                 One read serves both ports.
Squash in the cycle a row 0 is read                 The read was before cycle *n* + 1 only if it happened in
                                                    cycle *n* or earlier; see the table above.
==================================================  ==========================================================

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer. The core side
leaves reset two or three ``clk`` edges after ``rst_n`` is released.

================================  =========================================================================================
Event                             Outcome
================================  =========================================================================================
``rst_n`` asserted                From that moment, before any clock edge, ``disp_ready``, ``br_ready``,
                                  ``rob_cmt_ready``, ``rob_cpl_valid``, ``mu_op_valid``, ``mu_res_ready``,
                                  ``ld_ready`` and ``st_valid`` are low. All instructions are dropped, together with
                                  their rows in the matrix unit and the memory pipeline (Branches, rules that the core
                                  keeps). The map returns to its reset state, every physical tile not in the reset map
                                  is free, and tile contents become undefined. A BIST run in progress is aborted.
``rst_n`` released                ``br_ready`` reopens first, when the core side leaves reset (after the ``CYCLES``
                                  count at the end of a BIST run), and ``disp_ready``, ``rob_cmt_ready`` and
                                  ``mu_res_ready`` follow one cycle later. A handshake presented in the first cycle
                                  after the release waits until the port's ready rises, then completes normally. A
                                  core access started in the first ``pclk`` cycle after the release ends with an
                                  error, because ``STATUS`` bit 4 is 1 in its access phase.
``presetn`` asserted              ``apb_pready`` and ``apb_pslverr`` are low at once. APB-side registers reset. The
                                  core side, tile traffic and a running BIST are not affected. A write to ``CTRL``
                                  cut short by the reset may or may not start a run.
``presetn`` released              An access started in the first cycle after the release is held with ``apb_pready``
                                  low until the APB side leaves reset, then completes normally.
Core reset during an APB access   A core access (``CTRL``, ``FAIL`` or ``CYCLES``) in which ``STATUS`` bit 4 is 1 in
                                  at least one cycle of its access phase ends with ``apb_pslverr`` 1 and read data 0,
                                  at the latest in the cycle after the first such cycle. Any other core access ends as
                                  with the core domain up. A BIST run cut short reads back as aborted.
================================  =========================================================================================

``STATUS`` bit 4 is how the APB side sees a core reset. It rises at the second ``pclk`` edge after ``rst_n`` asserts
(the third when its synchronizer resolves late), however short the reset, and falls four or five ``pclk`` edges after
the core side leaves reset. An access that the core side answered before its reset may therefore still complete
normally, with its data, in the cycles before bit 4 rises. Every access ends, and none hangs the bus.
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` change only on rising edges of ``pclk`` (or with ``presetn``).
After a core reset the core side takes no start that was written before or during it, and no run is left running.

Give ``clk`` at least one rising edge with ``rst_n`` asserted before ``presetn`` is released. Otherwise ``STATUS``
bit 3 may read 1 until the next start.

APB registers
-------------

The completer has 32-bit registers at word addresses. ``apb_pprot`` is ignored. ``apb_pstrb`` selects the bytes
written. An access to an address not in this table ends with ``apb_pslverr`` 1 and has no effect; a read of it returns
0. A write to a read-only register ends with ``apb_pslverr`` 1 and has no effect (below). Accesses marked "core" cross
to the core clock and take a few ``pclk`` cycles; the others end in the access phase's first cycle.

=======  ===========  =====  ====  =====================================================================
Address  Register     Side   Type  Fields
=======  ===========  =====  ====  =====================================================================
0x000    ``ID``       APB    RO    31:16 0x4D51, 15:8 ``NUM_BANKS``, 7:0 0x02 (revision)
0x004    ``SCRATCH``  APB    RW    31:0 free for software, reset 0
0x008    ``STATUS``   APB    RO    0 busy, 1 done, 2 pass, 3 aborted, 4 core domain in reset
0x00C    ``CTRL``     core   WO    0 start: writing 1 starts a BIST run; reads return 0
0x010    ``FAIL``     core   RO    (2 x ``NUM_BANKS`` + 1):0 failing macros, 17:0 at 8 banks (below)
0x014    ``CYCLES``   core   RO    15:0 ``clk`` cycles of the last run, from start to done
=======  ===========  =====  ====  =====================================================================

``STATUS`` bits 0 to 2 follow the core side's busy, done and pass flags through synchronizers, and read 0 while bit 4
is 1. Bit 3 is set when the core domain is reset while a run is busy or being started, and is cleared by the next
start and by the APB reset. Bit 3 is also set by a start written while the core domain is in reset, and may be set by
a core reset that begins within one ``pclk`` cycle after a run ends. Bit 4 shows a core reset as the APB side sees it
(Resets). A start while busy is ignored. ``FAIL`` and ``CYCLES`` hold the results of the last run from its end until
the next start or core reset. During a run ``FAIL`` reads 0 and ``CYCLES`` the cycles so far.

The ``FAIL`` bits are: bit ``2b`` the low macro of bank ``b``, bit ``2b + 1`` its high macro, bit ``2 x NUM_BANKS``
the low payload macro, and the next bit the high payload macro. Bits above are 0.

Writes to read-only registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``ID``, ``STATUS``, ``FAIL`` or ``CYCLES``, whatever ``apb_pstrb`` holds, ends with ``apb_pslverr`` 1 and
``apb_prdata`` 0 and has no effect. ``ID`` and ``STATUS`` read back as before, and a write changes neither ``FAIL``
nor ``CYCLES``. ``ID`` and ``STATUS`` answer on the APB side. ``FAIL`` and ``CYCLES`` answer after the crossing, so
such a write takes exactly the cycles of a read of them, also around a core reset (Resets). Wait states count
``pclk`` cycles of the access phase with ``apb_pready`` low.

=========================================  ================  ==========================================================
Write                                      ``apb_pslverr``   Wait states
=========================================  ================  ==========================================================
``ID`` or ``STATUS``                       1                 0
``FAIL`` or ``CYCLES``, ``STATUS`` bit 4   1                 4, as a read, when no earlier core access is still
at 0 throughout                                              being acknowledged
``FAIL`` or ``CYCLES``, ``STATUS`` bit 4   1                 ends at the latest in the cycle after the first cycle
at 1 in a cycle of the access phase                          with bit 4 at 1 (Resets)
Any of the four, started in the first      1                 held until the APB side leaves reset, then as above
cycle after ``presetn`` is released
``FAIL`` or ``CYCLES``, started in the     1                 as with bit 4 at 1, which it is in the access phase
first cycle after ``rst_n`` is released
=========================================  ================  ==========================================================

Release 1.0 ignored these writes without error, with the same wait states, and its ``ID`` read revision 0x01.
Release 1.1 makes the change on the layout of 1.0 (specification, section Release 1.1), and release 1.2 keeps it
in a new layout with the same pins; no port or register of this document differs between releases 1.1 and 1.2.
Release 2.0 keeps them too. It changes the clock and the port budgets (specification, section Speed grade at 1066
MHz), and what a core reset does to an open APB access and a BIST start (Resets), where releases 1.0 to 1.2 can
leave a run behind after the reset and can take their next state from the raw core reset flag.

Memory test
-----------

A BIST run tests every macro with March C- (ascending write 0; ascending read 0 and write 1; ascending read 1 and write
0; descending read 0 and write 1; descending read 1 and write 0; read 0), with every bit of a word written alike,
in groups of macros that the specification lists. It must be started only while the block is idle: every instruction
dispatched has been committed, and no load or result row is pending. While it runs, the functional logic is held in
its reset state, so every input ready and output valid is low, and the tile and payload contents are overwritten. The
readies reopen after the run in the order given under Resets. A start at another time still runs, and the
instructions in flight are dropped as by a core reset. A run ends with done 1, pass 1 when no macro failed, ``FAIL``
and ``CYCLES``. With ``NUM_BANKS`` at 8 a run takes under 5,000 cycles.
