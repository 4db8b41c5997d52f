Wolin-MXIQ memory BIST
======================

Each of the 18 macros of ``mxiq`` sits behind a BIST collar, and one controller on ``clk`` tests all of them with
March C- at the functional clock. Software starts a run over APB, waits for it to end and reads back a pass flag, one
failure bit for each macro and the length of the run. The macros are tested in three groups, so that the static IR
drop of one group stays within the specification's 3%. The figures here are for ``NUM_BANKS`` = 8, the configuration
that was built and signed off (runs r07 and r08).

A run needs both clocks running and ``test_mode`` and ``scan_en`` at 0. It takes the banks and the payload macros
away from the functional path, so it is made while the block is idle, normally right after reset and before the core
sends matrix instructions.

Registers
---------

The registers sit in the block's APB4 completer on ``pclk``, at byte addresses on ``apb_paddr[11:0]``. ``ID``,
``SCRATCH`` and ``STATUS`` live on ``pclk`` and answer with no wait state. ``CTRL``, ``FAIL`` and ``CYCLES`` live on
``clk``, and an access to them crosses the clock boundary and takes four wait states (five when a synchronizer
resolves late). Bits that are not listed read 0. An access that is not word aligned, or to a word above ``CYCLES``,
ends with ``apb_pslverr`` 1 and has no effect. A write to a read-only register (``ID``, ``STATUS``, ``FAIL`` or
``CYCLES``) also ends with ``apb_pslverr`` 1 and has no effect: ``ID`` and ``STATUS`` answer with no wait state, and
``FAIL`` and ``CYCLES`` after the crossing, with the wait states of a read, and a write changes neither.
Release 1.0 ignored such writes without error and read revision 0x01 in ``ID``. ``apb_pprot`` is ignored.

.. begin scripts/bist_map.py registers

.. Written by scripts/bist_map.py from the RTL at NUM_BANKS = 8. Edit the script or the RTL, not this table.

=======  ===========  =====  ==========  ======  ======  ==================================================
Address  Register     Bits   Field       Access  Reset   Meaning
=======  ===========  =====  ==========  ======  ======  ==================================================
0x000    ``ID``       31:16  block       RO      0x4D51  Constant, identifies the block
0x000    ``ID``       15:8   banks       RO      8       ``NUM_BANKS``
0x000    ``ID``       7:0    revision    RO      0x02    Constant
0x004    ``SCRATCH``  31:0   scratch     RW      0       Free for software, written by byte
0x008    ``STATUS``   4      core_reset  RO      0       The core domain is in reset, or has just left it
0x008    ``STATUS``   3      aborted     RO      0       A core reset cut the last run, or its start, short
0x008    ``STATUS``   2      pass        RO      0       The last run found no failing macro
0x008    ``STATUS``   1      done        RO      0       The last run has ended and its results are valid
0x008    ``STATUS``   0      busy        RO      0       A run is in progress
0x00C    ``CTRL``     0      start       WO      0       1 starts a run, with ``apb_pstrb[0]`` set. Reads 0
0x010    ``FAIL``     17:0   fail        RO      0       One bit for each macro that failed in the last run
0x014    ``CYCLES``   15:0   cycles      RO      0       ``clk`` cycles of the last run
=======  ===========  =====  ==========  ======  ======  ==================================================

.. end scripts/bist_map.py registers

``STATUS`` bits 0 to 2 are the controller's busy, done and pass flags, each through its own two-flop synchronizer
onto ``pclk``, and read 0 while bit 4 is set. Bit 4 rises at the second ``pclk`` edge after ``rst_n`` asserts (the
third when its synchronizer resolves late), however short the reset. It falls four or five ``pclk`` edges after the
core domain leaves reset, which it does two or three ``clk`` edges after ``rst_n`` is released. Bit 3 is set when the
core domain is reset while a run is in progress or while a start is being written. Bit 3 is also set by a start
written while the core domain is in reset, and may be set by a core reset that begins within one ``pclk`` cycle after
a run ends. The next write of a start, and ``presetn``, clear it. ``FAIL`` and ``CYCLES`` are cleared by the start of
a run and by ``rst_n``, and hold the results of the last run from its end until the next start. During a run ``FAIL``
reads 0 and ``CYCLES`` the cycles so far.

Running a test
--------------

#. Release ``presetn`` and ``rst_n``, and keep the block idle: every instruction dispatched to it has been committed,
   and no load row or result row is pending.
#. Read ``STATUS`` until bit 4 (core_reset) is 0, and check that bit 0 (busy) is 0. A ``CTRL`` access while bit 4 is
   set ends with ``apb_pslverr``, and a start while a run is busy is ignored.
#. Write 0x0000_0001 to ``CTRL``. The write ends without ``apb_pslverr`` once the core side has taken the start.
#. Read ``STATUS`` until bit 1 (done) is 1. Because the start has already crossed when the write ends, the first read
   shows busy 1 and done 0, and never the done of an earlier run.
#. Read ``FAIL`` and ``CYCLES``.
#. Read ``STATUS`` once more. The run passed when this read shows done 1, pass 1 and aborted 0, and ``FAIL`` is 0.

The last read is needed because busy, done and pass cross on separate synchronizers. On silicon the read that first
shows done can still show the old busy or pass for one ``pclk`` cycle. The reads of ``FAIL`` and ``CYCLES`` take
longer than that, so the read after them shows the flags settled.

A run takes 1,930 ``clk`` cycles (2.14 us at 900 MHz), so step 4 takes about 70 reads at one read every three
``pclk`` cycles. A passing run reads back as follows:

==================  =======  ===========  ================================
Access              Address  Data         Meaning
==================  =======  ===========  ================================
write ``CTRL``      0x00C    0x0000_0001  Start
read ``STATUS``     0x008    0x0000_0001  Busy
read ``STATUS``     0x008    0x0000_0006  Done and pass
read ``FAIL``       0x010    0x0000_0000  No macro failed
read ``CYCLES``     0x014    0x0000_078A  1,930 cycles
read ``STATUS``     0x008    0x0000_0006  Done and pass
==================  =======  ===========  ================================

While the run lasts, the functional logic is held in its reset state and every handshake on ``clk`` is closed:
``disp_ready``, ``br_ready``, ``rob_cmt_ready``, ``mu_res_ready`` and ``ld_ready`` are low, and so are
``rob_cpl_valid``, ``mu_op_valid`` and ``st_valid``. ``br_ready`` reopens first, after the ``CYCLES`` count (or two or
three ``clk`` edges after the release of ``rst_n``), and ``disp_ready``, ``rob_cmt_ready`` and ``mu_res_ready`` follow
one cycle later. A dispatch presented during the run waits until ``disp_ready`` reopens. The APB port stays in use.
After the run the block is in the state of a core reset: the tile map is the reset map, every other physical tile is
free, and the contents of the tiles and of the queue payload are undefined until written. A start while instructions
are in flight still runs, and drops them as a core reset would.

Groups and run length
---------------------

Bank ``b`` is tested in group ``b mod 3`` and the two payload macros in group 0, so each group is spread over both
macro rows. The controller marches one group at a time, the whole March C- over every macro of the group in parallel,
and the macros of the other groups stay idle.

.. begin scripts/bist_map.py groups

.. Written by scripts/bist_map.py from the RTL at NUM_BANKS = 8. Edit the script or the RTL, not this table.

=====  ================================  =====  ======================  ======
Group  Macros                            Count  Macro power (estimate)  Cycles
=====  ================================  =====  ======================  ======
0      payload lo and hi, banks 0, 3, 6  8      23.3 mW                 640
1      banks 1, 4, 7                     6      21.4 mW                 640
2      banks 2, 5                        4      14.2 mW                 640
=====  ================================  =====  ======================  ======

The macro power is the specification's estimate (3.56 mW an active ``fakeram7_64x256``, 0.95 mW an active
``fakeregfile_32x46``). A group marches 64 words with 10 operations each, one a cycle, so it takes 64 x 10 = 640
cycles. The ``fakeregfile_32x46`` has 32 words and ignores the others.

.. end scripts/bist_map.py groups

``CYCLES`` counts the ``clk`` cycles in which the run is busy. One cycle at the start clears the collars' failure
bits, and nine at the end let the last reads pass the broadcast registers and the comparators, and return every
collar to the functional path before the ports reopen.

.. begin scripts/bist_map.py length

.. Written by scripts/bist_map.py from the RTL at NUM_BANKS = 8. Edit the script or the RTL, not this table.

``CYCLES`` = 1 + 3 x 640 + 9 = 1,930 ``clk`` cycles. It saturates at 65,535.

.. end scripts/bist_map.py length

The controller has no step that depends on the data read, so every run takes exactly this long, with or without
failures, and the count does not follow ``NUM_BANKS``. The testbench reads 1,930 in every run (``bench_bist_cycles``
1,930 in sign-off runs r07 and r08), against the specification's limit of under 5,000 cycles (the sign-off goal
``bench_bist_cycles`` at most 4,999). The start takes about three ``pclk`` cycles to cross, so the testbench sees the
ports reopen 1,960 or 1,961 ``clk`` cycles after the start write begins.

Failure report
--------------

Each collar compares every bit of every read of its macro with the expected background and keeps a sticky failure
bit, which is copied into ``FAIL`` at the end of the run. A bit set in ``FAIL`` names the failing macro. The word, the
bit and the March element of the failure are not recorded. The instance names are those of the routed netlist.

.. begin scripts/bist_map.py fail

.. Written by scripts/bist_map.py from the RTL at NUM_BANKS = 8. Edit the script or the RTL, not this table.

===  =============================================  =====================  =========================  =====
Bit  Macro instance                                 Macro                  Holds                      Group
===  =============================================  =====================  =========================  =====
0    ``u_trf.g_bank[0].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 0, bits 255:0         0
1    ``u_trf.g_bank[0].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 0, bits 511:256       0
2    ``u_trf.g_bank[1].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 1, bits 255:0         1
3    ``u_trf.g_bank[1].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 1, bits 511:256       1
4    ``u_trf.g_bank[2].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 2, bits 255:0         2
5    ``u_trf.g_bank[2].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 2, bits 511:256       2
6    ``u_trf.g_bank[3].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 3, bits 255:0         0
7    ``u_trf.g_bank[3].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 3, bits 511:256       0
8    ``u_trf.g_bank[4].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 4, bits 255:0         1
9    ``u_trf.g_bank[4].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 4, bits 511:256       1
10   ``u_trf.g_bank[5].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 5, bits 255:0         2
11   ``u_trf.g_bank[5].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 5, bits 511:256       2
12   ``u_trf.g_bank[6].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 6, bits 255:0         0
13   ``u_trf.g_bank[6].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 6, bits 511:256       0
14   ``u_trf.g_bank[7].u_bank.u_lo.u_ram.u_macro``  ``fakeram7_64x256``    bank 7, bits 255:0         1
15   ``u_trf.g_bank[7].u_bank.u_hi.u_ram.u_macro``  ``fakeram7_64x256``    bank 7, bits 511:256       1
16   ``u_iq.u_payload_lo.u_ram.u_macro``            ``fakeregfile_32x46``  queue payload, bits 45:0   0
17   ``u_iq.u_payload_hi.u_ram.u_macro``            ``fakeregfile_32x46``  queue payload, bits 91:46  0
===  =============================================  =====================  =========================  =====

.. end scripts/bist_map.py fail

For example, ``FAIL`` 0x0001_0040 names the low macro of bank 3 (bit 6) and the low payload macro (bit 16). That run
ends with ``STATUS`` 0x0000_0002, done without pass, and ``CYCLES`` still 1,930.

Resets during a run
-------------------

Each clock domain has its own reset, and either may be asserted at any time.

==================================  ===================================================================================
Event                               Outcome
==================================  ===================================================================================
``rst_n`` asserted during a run     The run stops. The handshakes on ``clk`` close at once, and the controller, the
                                    collars and the functional logic return to reset. ``STATUS`` shows bit 4 until the
                                    APB side has seen the core domain leave reset, then aborted 1 with busy, done and
                                    pass 0. ``FAIL`` and ``CYCLES`` read 0. The tile contents are undefined, and a new
                                    run must be started from step 2.
``rst_n`` asserted during the       The write ends with ``apb_pslverr`` 1, unless the core side had answered it and
start write                         it ends before ``STATUS`` bit 4 rises. Either way aborted is set, and no run is
                                    left running after the reset, whether or not the start had reached the core side.
``presetn`` asserted during a run   The run goes on to its end unchanged. The APB side returns to reset, which clears
                                    ``SCRATCH`` and aborted, and ``STATUS`` follows the controller again four ``pclk``
                                    cycles after the release. Steps 4 to 6 then read the run's results as usual.
``presetn`` asserted during the     ``apb_pready`` and ``apb_pslverr`` fall at once and the write is cut short. It may
start write                         or may not have started a run, so read ``STATUS`` before starting again.
==================================  ===================================================================================

A ``CTRL``, ``FAIL`` or ``CYCLES`` access ends with ``apb_pslverr`` 1 and read data 0 exactly when ``STATUS`` bit 4
is 1 in at least one cycle of its access phase (a write to ``FAIL`` or ``CYCLES`` ends with ``apb_pslverr`` 1 in any
case). Because bit 4 rises two ``pclk`` edges after the reset asserts, an access that the core side answered before the
reset may still complete normally, with its data, in the cycles before. Every access ends, and none hangs the bus.
The core side takes no start that was written before or during a core reset, so a start is never repeated and no run
is left running after the reset.

Verification
------------

The block's testbench checks this description on the RTL in three runs. Every BIST run that they complete follows
steps 1 to 6, and the two that the ``resets`` run interrupts begin at step 3.

========================================================  =============================================================
Testbench run                                              What it checks
========================================================  =============================================================
``+test=bist``                                             The registers, then a run on an idle block with a dispatch
                                                           waiting through it: the ports stay closed until the run
                                                           ends, ``FAIL`` is 0 and pass is 1. It prints ``FIGURE
                                                           bist_cycles``. A second run with a second start written
                                                           while busy must take the same count.
``+test=bist_fault +seed=9 +mem_faults=bist_faults``       23 runs against read faults in the macro models, each with
                                                           the ``FAIL`` bits that its faults must set, pass only when
                                                           there are none, and the ``CYCLES`` of the first run.
``+test=resets +seed=8``                                   ``rst_n`` in mid-run (aborted, ``FAIL`` and ``CYCLES`` 0,
                                                           the next run passes and clears aborted), ``presetn`` in
                                                           mid-run (the run ends with its usual results), and a
                                                           ``CTRL`` write while the core domain is in reset.
========================================================  =============================================================

The fault table of the ``bist_fault`` run gives every macro its own sequence of failing runs, so a ``FAIL`` bit that
is swapped, stuck or read from the wrong macro is caught, and walks a wrong bit over all 256 positions of the bank
collars' comparators. All three runs pass on the RTL of commit bc44c57 in sign-off's bench check, and on the
synthesized and routed netlists of runs r07 and r08 in its gate-level check. A synchronizer that resolves a cycle late, as step
6 allows for, is not simulated.
