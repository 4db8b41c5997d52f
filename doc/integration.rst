Wolin-MXIQ integration notes
============================

``mxiq`` is one flat ASAP7 block, placed beside the matrix unit of each of the chip's eight big cores. Its die is
360.720 x 228.960 um with a core of 356.400 x 224.640 um, and the signed-off layout (run r07, flow commit 03394fc)
contains 18 macros and 92,857 standard cells. Signals use M1 to M7, and M8 and M9 carry power only. What the ports do is specified in the interface
document (Wolin-MXIQ interface), and the block's sizes and derivations in the block specification.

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
and is asynchronous to ``clk``. On the layout of run r07 the clock reaches the registers 302 to 355 ps after the ``clk``
pin at SS (mean 333 ps) and the macros 330 to 355 ps, by the block's skew script (``make clock-skew``). In scan test (``test_mode`` 1) the APB flops move onto ``clk`` through the test clock mux, and ``pclk``
is not used.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted asynchronously and
released through two-flop synchronizers inside the block, so only their assertion is timed, to within one period of
the clock that they reach. Every output valid and
ready of a domain falls as soon as its reset asserts. Each reset may be used alone, and the outcome is given in the
interface document (Resets). In scan test the synchronizers are bypassed and both resets are synchronous inputs.

Hand-off views
--------------

``make gds`` runs the flow from synthesis to the merged GDS and leaves its views in
``build/flow/results/asap7/mxiq/base``. ``make signoff`` builds the same and runs sign-off and the project's own checks
on it.

================================  ===========================================  =========================
View                              File                                         Built by
================================  ===========================================  =========================
Layout                            ``6_final.gds``                              ``make gds``
Netlist                           ``6_final.v``                                ``make gds``
Placed and routed design          ``6_final.def``                              ``make gds``
Parasitics                        ``6_final.spef``                             ``make gds``
Constraints, one file a mode      ``constraints/func.sdc``, ``bist.sdc``,      in the repository
                                  ``shift.sdc``
Scan chains                       ``build/checks/scan/chains.txt``             ``make check-scan``
Bump sites                        ``build/flow/bumps.toml``                    ``make bumps``
Layout picture                    ``build/flow/final.png``                     ``make picture-final``
================================  ===========================================  =========================

``make handoff`` copies the views above into ``build/handoff`` and adds a LEF abstract (``mxiq.lef``), a Liberty
timing model for the slow and the fast corner (``mxiq_slow.lib``, ``mxiq_fast.lib``, each written in a session with
that one corner loaded, from ``constraints/handoff.sdc``, which sets no driving cell), the netlist without fill and
tap cells, and the macro power estimates, and reads each view back. ``make clock-skew`` reports the insertion delay of
every register and macro clock pin at both corners. The mode constraints read the mean clock arrival through a helper
of the machine's sign-off installation (``ports.sdc``), so they need that installation or a replacement for the
helper.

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
Block, functional case at TT              about 171 mW                flow's drop analysis, run r07
Block, with the workload's activity       154.9 mW                    sign-off of run r07
Static drop, functional case              18.0 mV VDD, 17.8 mV VSS    ``make ir-groups``, run r07
Static drop, worst BIST group             17.7 mV VDD, 17.4 mV VSS    ``make ir-groups``, run r07
Static drop, sign-off                     10.4 mV VDD, 14.2 mV VSS    sign-off of run r07, macros at their
                                                                      Liberty power
========================================  ==========================  ==========================================

The limit is 3% of 0.7 V, which is 21 mV a rail.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which start and end on the east edge. In run r07
they hold 15,896 scan flops. The even chains hold 993 flops and invert the data between input and
output, and the odd chains hold 994 and do not. The chain order file gives the length, the inversion and the order of
the flops of every chain for the layout at hand.

For a test, ``test_mode`` is held at 1, ``clk`` runs at 10 ns, and ``scan_en`` is 1 to shift and 0 to capture. Every
clock gate is enabled while ``scan_en`` is high, so 994 shift cycles load every chain. The 136 collar observation flops
are on the chains, so the logic that drives each macro is observed, while the macros themselves are tested by BIST.
The six flops of the three reset synchronizers are not on any chain. No test patterns and no fault coverage have been
produced for the block.

BIST
----

A BIST run tests all 18 macros with March C- in three groups of at most eight macros (bank ``b`` in group ``b mod 3``,
the payload macros in group 0). It takes 1,930 ``clk`` cycles, about 2.1 us, at 8 banks. A run is made before the core
sends matrix instructions, because the functional logic is held in reset while it runs and the tile contents are undefined after
it. The registers are described in the interface document (APB registers).

#. Release ``presetn`` and ``rst_n``, and keep the block idle. Every instruction dispatched has been committed, and no
   load or result row is pending.
#. Write 1 to bit 0 of ``CTRL`` (0x00C).
#. Read ``STATUS`` (0x008) until bit 1 (done) is set. Bit 0 is busy, and bit 3 reports a run cut short by a core
   reset.
#. Read the result. ``STATUS`` bit 2 is 1 when every macro passed, ``FAIL`` (0x010) has a bit for each failing macro
   (bit ``2b`` the low macro of bank ``b``, ``2b + 1`` its high macro, 16 and 17 the payload macros), and ``CYCLES``
   (0x014) holds the length of the run.

While the run lasts every input ready of the block is low. The ``bist`` and ``bist_fault`` runs of the testbench check
this sequence on the RTL, the latter with faults injected into the macro models.

Open items
----------

The whole sign-off run r07 (``make signoff`` from an empty build folder, RTL commit bc44c57, flow commit 03394fc)
ends in SIGNOFF PASS with nothing on the pending list, and every check of the block's own passes on the same layout.
What stays open for integration:

* Every power, drop and macro-path timing figure rests on the macros' typical-only views and estimated power.
* The bump sites (a 36 um checkerboard, 27 a rail) are the block's assumption; the chip's bump map must feed the M9
  straps at these points or closer.
* Hold inside the block is 8.6 ps at FF. Flat timing at a top can read hold inside a block a few ps worse than the
  block alone, so top-level hold should be checked flat.
