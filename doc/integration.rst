Wolin-MXIQ integration notes
============================

``mxiq`` is one flat ASAP7 block, placed beside the matrix unit of each of the chip's eight big cores. Its die is
360.720 x 228.960 um with a core of 356.400 x 224.640 um. The layout of release 1.2 (run r21, release commit
cf503e7) contains 18 macros and 86,082 standard cells, 1,178 of them spare cells. It is a new layout of the
function of release 1.1 in the same outline and pins: its LEF abstract is byte for byte that of releases 1.0 and 1.1,
so the block's place, pins and supplies at the top are unchanged. The BIST description is release 1.1's as well,
and every other view is new. Release 1.1 (run r13,
release commit 98cbe0c) is the layout of release 1.0 (run r09, release commit fa85e98; 93,196 standard cells) with
34 of its spare gates joined by new wires to change the APB register block.
Signals use M1 to M7, and M8 and M9 carry power only. What the ports do is specified in the interface
document (Wolin-MXIQ interface), and the block's sizes and derivations in the block specification.

These notes describe release 1.2 at 900 MHz. Release 2.0, in work and not released, is the same block at 1066.7 MHz
in the same outline and pins (block specification, section Speed grade at 1066 MHz). For a chip it changes:

=================================================  ==================  ==================
Item                                               Release 1.2         Release 2.0
=================================================  ==================  ==================
``clk`` in functional and BIST operation           1.111 ns            0.9375 ns
External delay, ``disp_*`` and ``rob_*``           445 ps              380 ps
External delay, ``br_*``                           610 ps              515 ps
External delay, ``mu_*``                           390 ps              330 ps
External delay, ``ld_*`` and ``st_*``              555 ps              470 ps
External delay, ``scan_in`` and ``scan_out``       555 ps              468.75 ps
Port registers around the mean clock arrival       within 56 ps        within 46.9 ps
Active ``fakeram7_64x256``, ``fakeregfile_32x46``  3 and 0.8 mW        3.56 and 0.95 mW
=================================================  ==================  ==================

The core's side of each port must close to the tighter budget. The macro power in the BIST groups' table (section
Memory BIST) is already the grade's; every other figure of these notes is release 1.2's until release 2.0 is made.

Ports by edge
-------------

The pins of each edge face the unit they connect to. On the north and south edges the data buses are interleaved bit by
bit, with bits 255:0 in the west half and bits 511:256 in the east half, and the handshakes in the middle. The west and
east pins are spread over the height of the middle band.

=======  ==========================================================  =====  ======  ==================
Edge     Ports                                                       Layer  Clock   External delay
=======  ==========================================================  =====  ======  ==================
North    ``mu_*`` (1,600 pins)                                       M5     clk     390 ps
South    ``ld_*``, ``st_*`` (1,035 pins)                             M5     clk     555 ps
West     ``disp_*``, ``rob_*``                                       M4     clk     445 ps
West     ``br_*``                                                    M4     clk     610 ps
West     ``clk`` at the middle of the edge, ``rst_n``                M4
East     ``apb_*``, ``pclk``, ``presetn``                            M4     pclk    4 ns
East     ``scan_in[15:0]``, ``scan_out[15:0]``                       M4     clk     555 ps, 5 ns in shift
East     ``test_mode``, ``scan_en``                                  M4
=======  ==========================================================  =====  ======  ==================

External delays are counted from the mean clock arrival at the block's registers, and the port registers sit within
56 ps of that mean. Every input is modelled as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF.
The budgets of the functional ports are the specification's, and those of the test ports are the block's own. In the
shift mode the functional ports keep their budgets, and ``scan_en``, ``rst_n`` and ``presetn`` get 5 ns.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns (900 MHz) in functional and BIST operation and at 10 ns for scan shift. ``pclk`` runs at 10 ns
and is asynchronous to ``clk``. On the layout of release 1.2 (run r21) the clock reaches the registers 280.5 to 327.0 ps after the
``clk`` pin at SS (mean 305.2 ps) and the macros 311.1 to 329.3 ps, by the block's skew script (``make
clock-skew``); on that of releases 1.0 and 1.1 (run r09) it was 323 to 370 ps (mean 345 ps), and 337 to 367 ps at
the macros. A top that was balanced to the earlier release's latency must be balanced again. In scan test (``test_mode`` 1) the APB flops move onto ``clk`` through the test clock mux, and ``pclk``
is not used.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted asynchronously and
released through two-flop synchronizers inside the block, so only their assertion is timed, to within one period of
the clock that they reach. Every output valid and
ready of a domain falls as soon as its reset asserts. Each reset may be used alone, and the outcome is given in the
interface document (Resets). In scan test the synchronizers are bypassed and both resets are synchronous inputs.

Hand-off views
--------------

``make handoff`` writes the hand-off package of a build into ``build/NAME/handoff``, from the routed database of that
same build, and ``make release`` writes it as part of the release call. ``manifest.txt`` gives each file's size and
SHA-256 with the commit and run that it came from.

===================  ==========================================================================================
File                 Contents
===================  ==========================================================================================
``mxiq.gds``         Layout, merged with the cells' GDS (the macros are abstracts in this kit)
``mxiq.lef``         Abstract: signal pins on M4 and M5, VDD and VSS on M9, every used layer obstructed
``mxiq.v``           Netlist without physical-only cells (fill, decap and tap cells, which have no signal pin)
``mxiq_physical.v``  Netlist of every placed cell, with its supply connections
``mxiq.spef``        Parasitics of the routed layout
``mxiq_ss.lib``      Timing model at SS (0.63 V, 100 C)
``mxiq_ff.lib``      Timing model at FF (0.77 V, 0 C)
``mxiq_func.sdc``    Constraints of the functional mode, stand-alone
``mxiq_bist.sdc``    Constraints of the memory BIST mode, stand-alone
``mxiq_shift.sdc``   Constraints of scan shift and capture, stand-alone
``mxiq_scan.txt``    Scan chains in shift order with the test settings (`Scan test`_)
``mxiq_bist.rst``    Memory BIST registers, sequence, groups and failure bits (`Memory BIST`_)
``macro_power.txt``  Active power of the 18 macros, the specification's estimates
===================  ==========================================================================================

Tie cells drive logic, so both netlists keep them. The kit has one extraction rule set, and sign-off's SS, TT and FF
parasitics of run r07 are the same file, so ``mxiq.spef`` stands for every corner. Each timing model is written in a
session with only its own corner loaded, from ``constraints/handoff.sdc``, which sets no driving cell, load,
uncertainty or derate, because the top applies its own.

The project's mode constraints find the mean clock arrival through a helper of our sign-off installation, which an
integrator does not have. The hand-off SDCs are therefore written by the timer from each mode's own constraints
applied to the routed layout and its parasitics, with every value resolved: their port budgets count from a fixed
``-reference_pin``, the clock pin of the register nearest the mean clock arrival at SS. ``make handoff`` reads each one
back alone on the layout and fails when its worst setup, its worst hold or the slack at any port or macro input lies
more than 1 ps from what the project's constraints give at SS. At FF the project's constraints pick the reference
register afresh, so the same files read a little differently there. In runs r08 and r09 worst setup and hold
came within 1.2 ps, and single ports up to 21.4 ps apart (20.6 ps in run r13). In run r21 worst hold is equal,
worst setup reads 245.3 ps from the files against 255.7 ps in ``func`` and ``bist`` and 617.5 against 617.3 ps
in ``shift``, and single ports lie up to 17.6 ps (``func``, ``bist``) and 19.4 ps (``shift``) apart. ``make clock-skew`` reports the insertion delay of every register and macro clock
pin at both corners, and ``make clock-structure`` the tree itself.

The bump sites that the drop analysis feeds from (``make bumps``) and the layout pictures (``make picture-final``,
``make picture-units``, ``make picture-channel``) come from the same build.

Power
-----

The block is fed on its M9 mesh (2.0 um straps at a 6 um pitch) at the chip's bump sites, a checkerboard at a 36 um
pitch with 27 sites a rail. ``make bumps`` writes their positions, and the sign-off configuration lists the same ones.
The block's drop is counted from M9 down, so the drop above M9 belongs to the chip's own budget.

The figures below are estimates. The macro power is the specification's, and the macro timing and power views are
typical only.

========================================  ==========================  ==========================================
Item                                      Figure                      Source
========================================  ==========================  ==========================================
Active ``fakeram7_64x256``                3 mW                        the specification
Active ``fakeregfile_32x46``              0.8 mW                      the specification
All 18 macros active                      49.6 mW                     the specification
Block, functional case at TT              about 168 mW                ``make ir-groups``, run r21
Block, with the workload's activity       151.0 mW, 47.7 mW of it     sign-off of run r21
                                          outside the macros
Static drop, functional case              16.5 mV VDD, 18.2 mV VSS    ``make ir-groups``, run r21
Static drop, worst BIST group             16.0 mV VDD, 17.6 mV VSS    ``make ir-groups``, run r21
Static drop, sign-off                     10.4 mV VDD, 14.2 mV VSS    sign-off of run r21, macros at their
                                                                      Liberty power
========================================  ==========================  ==========================================

On the layout of releases 1.0 and 1.1 (runs r09 and r13) the block drew 154.1 mW in the workload, and ``make
ir-groups`` read 17.8 mV VDD and 17.5 mV VSS in the functional case. The new layout draws less in the cells, but its VSS drop
in the functional case is 0.7 mV higher, at 2.60% of the supply.

The limit is 3% of 0.7 V, which is 21 mV a rail.

Scan test
---------

The block has full scan on 16 chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the east edge. The chains are
stitched by location after placement and, from release 1.2 on, stitched again in the order of the clock tree once
it is built, so their order changes with every layout, and each layout gets its own scan description. On the
layout of release 1.2 (run r21) they hold 16,048 flops, the 152 spare flops among them, 1,003 on each chain, and
every chain inverts the data between input and output, as on the layout of releases 1.0 and 1.1; the order of the
flops on each chain is new, so patterns made for an earlier release do not apply. On the repaired layout of the
mainline (run r29) they hold 16,047 flops, 1,002 or 1,003 a chain, because the APB side's request register is no
longer on a chain.

Every scan flop is on a chain, the 136 collar observation flops and the APB flops included. The flops left off are
the two stages of each of the three reset synchronizers, and on the mainline also the APB side's request to the core
side, which test mode holds low. They have an asynchronous clear and no scan twin in the kit. The macros are not on the chains either. Their inputs are observed through the collar observation flops, their
outputs should be taken as unknown in capture, and BIST tests the macros themselves (Memory BIST, below).

=======================  ============  ============  ===========================================================
Port                     Shift         Capture       Use in test
=======================  ============  ============  ===========================================================
``test_mode``            1             1             Puts the APB flops on ``clk``, bypasses the reset synchronizers
``scan_en``              1             0             Shift enable of every scan flop and clock gate
``clk``                  10 ns         10 ns         Clock of every chain
``pclk``                 not used      not used      Blocked by the test clock mux
``rst_n``, ``presetn``   1             pattern       Synchronous resets of the core and APB flops
``scan_in[15:0]``        chain data    not used      Chain inputs
``scan_out[15:0]``       chain data    not used      Chain outputs
=======================  ============  ============  ===========================================================

A test holds ``test_mode`` at 1 throughout. The test clock mux then clocks the APB flops from ``clk``, and the reset
synchronizers are bypassed, so ``rst_n`` and ``presetn`` reach their flops as synchronous resets, like any other
pattern input. A pattern goes as follows:

#. Set ``scan_en`` to 1 and give 1,003 ``clk`` cycles at 10 ns (the longest chain's length). This loads every chain
   and unloads the response of the previous pattern on ``scan_out``. On a layout whose chains differ in length, the
   first bits shifted into the shorter chains are padding.
#. Set ``scan_en`` to 0, apply the pattern's inputs and give one ``clk`` pulse to capture.
#. Set ``scan_en`` back to 1 for the next load.

Shift and capture are both timed at 10 ns in the shift mode, which leaves ``scan_en`` free so that both kinds of path
are covered. Capture at 1.111 ns is not timed in any mode with ``test_mode`` at 1, so patterns are applied at 10 ns.
No test patterns and no fault coverage have been produced for the block.

The scan description
~~~~~~~~~~~~~~~~~~~~

``make scan-description`` writes the description of a layout to ``build/checks/scan/mxiq_scan.txt``. It reads the
layout that ``CHECKS_LAYOUT_DEF`` names (by default the routed DEF of the build) and the shift constraints. The file is
plain text, one item a line, with the fields separated by spaces. Lines that begin with ``#`` are comments, and the
first ones name the layout and the constraints that it was written from. The block lines come first, then a section
for each chain, which starts with its ``chain`` line and lists its flops in shift order, the one next to ``scan_in``
first.

================  ============================================  ========================================================
Line              Fields                                        Run r21
================  ============================================  ========================================================
``block``         Design name                                   ``mxiq``
``test_mode``     Port, and its level throughout the test       ``test_mode 1``
``scan_enable``   Port, and the level that shifts               ``scan_en 1``
``shift_clock``   Port, and the period in ns of the shift       ``clk 10.000``
                  constraints
``shift_cycles``  Cycles that load the longest chain            ``1003``
``clock_mux``     Test clock mux, the clock that it passes in   ``u_clk_mux clk 88``
                  test, and the number of scan flops behind it
``reset``         Port, its asserted level, and its             ``rst_n 0 u_rst_core``
                  synchronizer, which is bypassed in test
``unchained``     A sequential cell on no chain                 ``u_rst_core.stage1_n$_DFF_PN0_``
``chains``        Number of chains                              ``16``
``chain``         Number, scan input, scan output, length, and  ``0 scan_in[0] scan_out[0] 1003 1``
                  1 if the chain inverts
``flop``          Instance, and 1 if it holds the inverse of    ``u_seq.u_store_port.u_buffer.ring[0][8]$_DFFE_PP_ 0``
                  the bit that entered at ``scan_in``
================  ============================================  ========================================================

Instance names are those of the flat netlist (``6_final.v``), without the backslash that Verilog needs to escape
them. Each scan flop of the kit drives the chain from its inverting output, so the polarity alternates along a chain
except where an inverter sits between two flops. After a load, the flop at position p (0 next to ``scan_in``) holds the
bit applied p cycles before the last one, inverted when its polarity is 1. The last flop of a 1,003-flop chain, at
position 1,002, holds the first bit shifted in.

The script takes every block line from the design, not from this page. The clock and its period come from the shift
constraints, and ``test_mode`` is the one input that they hold constant. The ``scan_en`` level follows from tracing
that port to the SE pin of every scan flop and clock gate, and the clock of every scan flop is traced back through the
clock tree with the shift constraints applied, which finds the test clock mux. For the reset bypass the script holds
the reset ports asserted and then released in test mode, and every reader of a synchronizer output must then be
constant and follow the ports. When any of this or the chain trace fails, it writes no description.

``make check-scan`` turns the description into the chain table of the scan shift simulation, so that the simulation
and the hand-off cannot disagree. The simulation drives the levels that the description gives and shifts 1,067 bits
through every chain of the netlist that the description was traced from. It compares ``scan_out`` with each chain's
length and inversion, and at 65 cycles in which every flop holds a pattern bit it checks that each flop holds the bit
of its position and polarity. ``make check-scan-fault`` shows that it fails on a netlist with the scan inputs of two
flops swapped and on a description that lists two flops of a chain in each other's place, and that the description
fails when the constraints leave ``test_mode`` at 0.

=========================  ================================================================================
Check                      Result on the layout of run r21
=========================  ================================================================================
``scan-description``       16 chains of 1,003 flops, 6 flops without scan, 136 of 136 observation
                           flops and 88 APB flops on chains, all three reset synchronizers bypassed in test
``check-scan``             Every chain shifts 1,067 bits with its length and inversion, every flop in place
``check-scan-fault``       Swapped scan inputs fail chains 3 and 7, the swapped pair of flops fails chain 5
                           alone, and with ``test_mode`` at 0 the 88 APB flops and the reset bypass fail
=========================  ================================================================================

Memory BIST
-----------

Every macro is tested by a March C- BIST at 900 MHz, which software starts and reads back over APB. A run is made
while the block is idle, normally after reset and before the core sends matrix instructions, because it holds the
functional logic in reset and leaves the tile contents undefined. The hand-off's BIST description (Wolin-MXIQ memory
BIST) gives the same steps with a worked example, the instance of every macro and the outcome of each reset.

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

The table is written from the RTL of release 1.2, which carries the function of release 1.1: ``ID`` bits 7:0 read
0x02, and a write to ``ID``, ``STATUS``, ``FAIL`` or ``CYCLES`` ends with ``apb_pslverr`` 1 and has no effect
(interface document, Writes to read-only registers). Release 1.0 read revision 0x01 and ignored such writes without
error. The hand-off's BIST description of release 1.2 is byte for byte that of release 1.1.

``CTRL``, ``FAIL`` and ``CYCLES`` cross to ``clk`` and take four wait states, the others none. A run goes as follows:

#. Release ``presetn`` and ``rst_n`` and keep the block idle, with every dispatched instruction committed and no load
   or result row pending.
#. Read ``STATUS`` until bit 4 (core_reset) is 0, and check that bit 0 (busy) is 0.
#. Write 0x1 to ``CTRL``. The write ends once the core side has taken the start, so the next ``STATUS`` reads busy.
#. Read ``STATUS`` until bit 1 (done) is 1, about 70 reads.
#. Read ``FAIL`` and ``CYCLES``.
#. Read ``STATUS`` again. The run passed when it shows done 1, pass 1 and aborted 0, and ``FAIL`` is 0. The flags
   cross on separate synchronizers, so only this later read is sure to show pass settled.

While the run lasts every handshake on ``clk`` is closed, and the APB port stays in use. The BIST description (Running
a test) gives the order in which the readies reopen. The macros are tested in three groups so that one group's static
drop stays within 3% (``make ir-groups``, under Power above):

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

.. begin scripts/bist_map.py length

.. Written by scripts/bist_map.py from the RTL at NUM_BANKS = 8. Edit the script or the RTL, not this table.

``CYCLES`` = 1 + 3 x 640 + 9 = 1,930 ``clk`` cycles. It saturates at 65,535.

.. end scripts/bist_map.py length

The run length is fixed by the design. It depends only on the number of groups, not on ``NUM_BANKS`` or on what the
macros read, and the testbench reads 1,930 in every run (``bench_bist_cycles`` in sign-off runs r07, r08 and r09, whose goal
is at most 4,999, under the specification's 5,000). ``FAIL`` bit ``2b`` is the low macro of bank ``b``
(``u_trf.g_bank[b].u_bank.u_lo.u_ram.u_macro``, bits 255:0), bit ``2b + 1`` its high macro (``u_hi``), and bits 16
and 17 the low and high payload macros (``u_iq.u_payload_lo.u_ram.u_macro`` and ``u_payload_hi``). A bit names the
failing macro, not the word or bit.

A core reset (``rst_n``) during a run stops it. ``STATUS`` then reads aborted 1 with busy, done and pass 0, ``FAIL``
and ``CYCLES`` read 0, and a new run must be started. A ``CTRL`` write open during a core reset ends with
``apb_pslverr`` and leaves no run behind. An APB reset (``presetn``) during a run leaves the run going. Its results
read back as usual once the APB side is out of reset, but a start write cut short by ``presetn`` may or may not have
started a run.

The ``bist``, ``bist_fault`` and ``resets`` runs of the testbench follow these steps on the RTL. ``bist`` measures
``CYCLES`` and the port closure, ``bist_fault`` checks ``FAIL`` against 23 runs with read faults injected into the
macro models (``tests/cases/bist_faults.txt``), and ``resets`` covers each reset in mid-run.

Open items
----------

Release 1.2 is made, and is not signed off on one goal: its release call, run r21 (``make release`` from an empty
build folder, release commit cf503e7), laid the block out, and its whole sign-off ended in ``SIGNOFF OPEN`` with
the power goal of release 1.2 (at most 45.68 mW outside the macros, 47.69 mW reached) its one open item, which the
project lists as pending. Every other check of sign-off and every check of the block's own passed, and the hand-off
package that this page describes was written and read back by the same call. The limits of the specification are
all met; the missed goal is the project's own target for the release. Releases 1.1 (run r13, release commit
98cbe0c) and 1.0 (run r09, release commit fa85e98) stay signed off, each rebuilt from its own commit.

A chip that integrated release 1.1 takes every view of 1.2 but the abstract and the BIST description, which are
unchanged, and must:

* time the block again with the new Liberty models and SDCs, and balance its clock to the new insertion delay,
  about 40 ps less than release 1.1's at SS (Clocks and resets);
* take the new scan description, since every chain's order is new (Scan test);
* run its own drop analysis with the new GDS; the block's VSS drop in the functional case rose by 0.7 mV (Power).

What stays open for integration:

* Every power, drop and macro-path timing figure rests on the macros' typical-only views and estimated power.
* The bump sites (a 36 um checkerboard, 27 a rail) are the block's assumption; the chip's bump map must feed the M9
  straps at these points or closer.
* Hold inside the block is 10.3 ps at FF in release 1.2 (run r21), on a spare flop's scan link, against 6.1 ps in
  release 1.1 and 9.9 ps in release 1.0 (runs r12 and r09). Flat timing at a top can read hold inside a block a few
  ps worse than the block alone, so top-level hold should be checked flat.
