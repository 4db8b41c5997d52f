r26 to r29: the repaired RTL laid out and signed off
====================================================

Four RTL faults and one constraint fault were found on the mainline at commit 5d04d46, and mended in commit
de59a1a and the two after it:

* A core reset during a BIST start write could leave a run behind. The APB completer raised its request two
  ``pclk`` edges after the reset began, before it saw the core reset flag, and the core side, out of a short reset
  and armed again, took it as a new start. The flag now clears the request register at once.
* The completer's next state read the raw core reset flag (``hold_core``), so about 38 flops could split at a
  ``pclk`` edge near a core reset, and ``apb_pready`` fell between ``pclk`` edges. Only the synchronized flag now
  drives a decision, and the APB outputs come from ``pclk`` registers.
* At 9 and 10 banks the rename's squash count was taken at 7 bits from a 6-bit counter, so a mispredict across a
  wrap of the counter returned 64 tiles too many to the free count.
* At 7 and 9 banks the read crossbar never selected the last bank.
* The collar-select case analysis of ``func``, ``bist`` and the hand-off SDC also held ``u_bist.active_q``, so its
  path to the ten collar-select copies was not timed at speed in sign-off. The flow's own constraints leave the
  collar select free, so the flow timed and repaired that path in every run.

Each run below is ``make gds`` at 8 threads from an empty build folder. Flow timing is the flow's own report at SS
in ``func``.

r26: the first repaired RTL (commit de59a1a)
--------------------------------------------

* Flow: setup +20.3 ps at global route (overflow 234 tracks), +23.9 ps routed, no violation left by the router.
* Cells: 91,670 in the final DEF, SLVT 4.65%, LVT 21.08%, RVT 74.28%; 102 hold buffers on scan links.
* Sign-off with ``--only crossings,slack,structure,electrical``: all four passed, setup +19.6 ps, hold +10.2 ps,
  72 slack items where release 1.2's layout had 66 (the path from ``u_bist.active_q`` now timed in two modes at
  three corners). A first call with the request register cleared by the raw reset failed ``crossings``
  ("stage 1 of 2 (u_apb.req_q) must feed one flip-flop of its own clock and nothing else"), so the register is
  cleared by the APB side's reset synchronizer output instead, and the entry of the synchronized core reset names
  only that synchronizer's two flops.
* Own checks: 21 passed, and ``check-scan`` and ``check-scan-fault`` failed: ``_083064_ reads a reset
  synchronizer in test mode`` and ``_061705_`` likewise. The request register has an asynchronous clear and no
  scan twin, so it stays off the chains, and its own hold feedback and the request output read it in test mode.

r27: the request register without feedback, held low in test mode (commit 47331e4)
----------------------------------------------------------------------------------

The register's next state now comes from the state machine alone, and test mode holds the request to the core side
low. The first try stopped in the tree stage: for the first time a chain's old end reached its port through an odd
number of the function's inverters (chain 7, one), and the scan restitch's placement of its own inverter asked the
pin for a method that the database does not have. Commit 6b459a5 mends that, and the cell breakdown counts the
inverter with the scan-out buffers.

* Flow: setup +26.9 ps at global route (overflow 306 tracks), +32.1 ps routed. The first detailed routing pass
  left three end-of-line violations on M4, which the later passes cleared; the final count is 0.
* Cells: 90,591 in the final DEF, SLVT 3,185 (3.52%), LVT 16.45%, RVT 80.03%; 132 hold buffers on scan links
  (bar 1,000); spare cells 1.08% of the other cells' area, every register within 30.0 um of a group.
* Drop by ``make ir-groups``: ``func`` 1.94% VDD and 2.15% VSS, BIST groups 1.82% to 2.09%.
* Sign-off with ``--only crossings,slack,structure,electrical``: all passed, setup +28.5 ps, hold +10.3 ps.
  ``--only design`` and ``--only bench`` passed with the new testbench runs.
* Own checks (``make own-checks BUILD=build/r27``): 23 of 23 after the cell breakdown knew the inverter.

r28 and r29: whole sign-off
---------------------------

Both ran ``make signoff BUILD=build/rNN THREADS=8`` in a clean checkout of their commit with an empty build
folder. r28 (commit 3ee2ffe) was stopped after 28 minutes with 22 checks passed and none failed, because its
testbench still ran the new cases at the end of three of the design description's twelve runs; the runs were
split again in commit 97ebd46, on which r29 ran.

r29 ended in ``SIGNOFF PASS mxiq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``, and
``--record`` wrote its figures into the ``mxiq`` rows of ``signoff.csv``. Its final DEF equals r27's, line for
line but for the header, so the flow repeats exactly at 8 threads. The audits of the constraints ran beside a CI
run, and sign-off took 84 minutes. Excerpt: ``r29_signoff.txt``.

==============================  ==========================  ==========================
Figure                          Release 1.2 (run r21,        r29, at the grade
                                900 MHz)
==============================  ==========================  ==========================
Setup at SS, hold at FF         +42.3 ps, +10.3 ps          +28.5 ps, +10.3 ps
Static drop (sign-off)          2.02%                       2.39%
Power at TT, workload           151.0 mW                    180.7 mW (clock 10.4,
                                                            sequential 17.5,
                                                            combinational 31.0, macros
                                                            121.8, leakage 2.39)
Cell area, utilization          13,029.3 um2, 47.90%        13,452.2 um2, 48.43%
Cells                           68,203 synthesized,         71,442 synthesized,
                                86,082 placed               90,591 placed
Wire length                     1.570 m                     1.615 m
Coverage, mutants               99.4%, 98.8%, 30/30, 20/20  99.45%, 98.83%, 30/30,
                                                            20/20
==============================  ==========================  ==========================

Own checks after it: 23 of 23.

Not run or not judged
---------------------

* Sign-off's ``bench`` and ``gatesim`` run only the twelve runs of the design description. The four new runs
  reach sign-off only through coverage and mutants at 8 banks, and run on the RTL alone (``make bench-banks``),
  never on a netlist.
* The new runs and ``make bench-banks`` were seen to fail on the RTL of commit 5d04d46 (the lines are in the
  message of commit e9d912d). The releases' layouts were not measured again for the path from ``u_bist.active_q``.
