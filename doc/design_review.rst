Design review
=============

The plan was reviewed before any design work, and each finding below was worked through a concrete case. DR-1 to
DR-14 come from the first reading of the plan and SR-1 to SR-6 from a second reading. BR-1 to BR-4 are faults that the
build found later in the RTL, the testbench runs and layout, each shown by the case in its row. Every finding is fixed
in the block specification, the interface or the flow.

The Covered by column names testbench runs (``+test=NAME``, described in the testbench's page under Runs), reference
model runs, make targets and sign-off checks. The Status column reads held when the fix is in and its cover passes,
open when the cover has not passed yet, or names the commit or run that closed the finding. The testbench passes all
12 runs on RTL commit bc44c57, and layout figures are from flow commit aab4334 unless a run is named. Run r07 is the
whole sign-off of flow commit 03394fc from ``make signoff``, which ends in SIGNOFF PASS, and run r08 that of the
release candidate, flow commit 7044e4e, which ends in SIGNOFF PASS too. Run r09 is release 1.0 (commit fa85e98, ``make release``
from an empty build folder), which ends in SIGNOFF PASS with the release bars on the same layout as r08. In it the
sign-off checks, the 12 testbench runs of sign-off's bench check and the block's own checks with their planted
faults passed again; the reference model runs and the make targets that the release call does not make were not run
again there.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - A load writes the last row of p12 in cycle 40, and a compute that reads p12 is renamed in the same cycle. It reads the scoreboard before the update, its entry is not yet valid for the wakeup, its ready bit never sets and the queue deadlocks.
     - The rename cycle's wakeups are bypassed into the entry being written, and a tile's scoreboard bit is cleared when it is allocated.
     - ``wakeup`` (consumer dispatched at every offset from -4 to 6 cycles around its producer's last row), the deadlock watchdog in every run
     - held
   * - DR-2
     - serious
     - After reset, load t0, load t1, compute t2 = t0 x t1 puts both loads in one bank with lowest-free allocation, and the compute runs at half rate. A steady load, compute, store kernel had two streams in one bank in every slot.
     - The reset map spreads the architectural tiles over the banks. The allocator rotates over the banks, avoids the banks of the instruction renamed just before, and dispatch keeps NUM_BANKS + 1 tiles free.
     - ``workload`` (row_rate_pct 100, operand_stall_cycles 0), the model's ``kernel`` run
     - 05b0557
   * - DR-3
     - serious
     - Rows are granted in cycles 4, 5 and 6, and mu_op_ready falls in cycle 7. Only two row registers lie between the macro and the pin, so the third row is lost or its bank is given away under it.
     - Every read port has four credits, taken at grant and returned at transfer, for its output register and three skid rows (see BR-1). Input ports have a two-entry skid register with a registered ready.
     - Random ready gaps on every port in ``random``, with every row checked, and ``stalls`` (each port held low for 120 to 400 cycles in turn)
     - held
   * - DR-4
     - serious
     - If the memory pipeline holds a store's rows until the store commits, the store never completes, never commits, and the core hangs.
     - Interface rule: the memory pipeline takes all 16 rows of a store without waiting for its commit.
     - The testbench's memory pipeline, which never waits for commit, in every run and in ``workload``
     - held
   * - DR-5
     - serious
     - Tag 5 is reused, and its first new carrier is dispatched in the cycle the new branch mispredicts. Its rename both saves checkpoint 5 and restores from it, so the map points at a free tile and another tile leaks until the block deadlocks.
     - Rename applies the registered resolution first. A mispredict cancels the renaming instruction's writes, and the map is restored only from a checkpoint valid at the start of the cycle.
     - ``branch`` (resolution in the cycle of and after the first carrier's dispatch, tag reuse one cycle after), ``squash`` (three rounds of allocations after each squash), the model's ``selftest`` and ``selftest --break-free-list``
     - held
   * - DR-6
     - serious
     - A load is selected in the cycle its tag mispredicts. The squash clears the rename stage, queue and engines, but the load sits in the select-to-accept register, enters the engine, takes the next load's rows into a freed tile and completes a reused ROB index.
     - Every register that carries a mask is squashed, including select, engine accept, the operand pipeline, port registers, the result writer and the completion output.
     - ``squash`` (a mispredict at every offset up to 26 cycles after a compute, load or store), ``random``, with the testbench's checks that nothing of a squashed instruction appears after the squash takes effect
     - held
   * - DR-7
     - serious
     - A write to the BIST start is acknowledged by the core side, then rst_n asserts before the APB side samples the acknowledge. The request stays high and a second run starts after reset, and a core side held in reset stalls the APB bus.
     - Each domain's reset state is synchronized into the other. During a core reset, core-side accesses end with PSLVERR and the request drops, an interrupted run reads back as aborted, and after reset the core side waits to see the request low.
     - ``resets`` (core reset during core-side accesses and during a BIST run, APB reset during a run, an access in the first cycle after each)
     - held
   * - DR-8
     - serious
     - rst_n falls 200 ps before a clock edge while disp_ready and rob_cpl_valid are high. With synchronous resets only, the core completes a dispatch and takes a completion at that edge, and the instruction is lost.
     - Every output valid and ready is gated with its own domain's asynchronously asserted reset.
     - ``resets`` (core resets at random phases in mid-traffic, with every ready and valid checked low from the assertion on)
     - held
   * - DR-9
     - serious
     - The plan's first cell table gave about 43,000 cells at 8 banks and 48,400 at 10, so its rule picks 10, where 20 macros side by side are 332 um wide before channels and the drawn arrangement cannot exist.
     - The cell table is corrected. The bank count is chosen from synthesis at 6, 8 and 10 banks together with the throughput target, and only 8 banks are drawn.
     - ``make bank-counts``, run r02
     - r02 (8 banks kept)
   * - DR-10
     - serious
     - The grid was to be sized for one BIST group of four macros (13.6 mW), but the functional workload has ten macros active and sign-off puts 3 mW on all 16. A grid that just holds one group fails the sign-off IR check.
     - The grid is sized for the functional case that sign-off analyzes, and the BIST groups are checked on that grid (three groups, at most eight macros).
     - Sign-off ``ir`` (VDD 1.49%, VSS 2.03% in run r07), ``make ir-groups`` (2.58% at worst in run r07)
     - r07 (r03 and r05 failed ``ir``; the payload macro grid was changed in r06)
   * - DR-11
     - minor
     - A macro row is 326 um of the 332 um outline. A channel's collars and first mux level fill about 60% of its rows beside 1,040 pins, and after the freeze a channel can widen by 1.5 um at most.
     - Halos are set explicitly, the outline is derived from the netlist, and the collars are held in fences in their channel. Channels are 22.46 um wide at the as-built outline.
     - ``make channels``, run r03, the router's violation count
     - held (158 tracks of overflow, no router violation)
   * - DR-12
     - minor
     - The cell table undercounted the collars (about 865 cells each, not 611) and the read crossbar (10,800, not 9,000), which moves the bank count.
     - Table corrected.
     - ``make synth-units``, runs r01 and r02
     - r02
   * - DR-13
     - minor
     - A clock trunk fed from its west end reaches the east channel columns about 200 ps after the west ones, against a 56 ps window for port registers.
     - The tree builder's tree is the structure. Its first two levels take the clock from the pin to the centre of the middle band, and registers west and east of the centre line arrive within 3.7 ps of each other on average. A root buffer placed at the centre by hand, with the tree builder below it, made the latency 414 to 441 ps against 391 to 408 ps on the same placement, and 19 of the 20 worst setup paths start at ports, whose clock OCV falls only with the latency.
     - ``make clock-structure`` (root, first levels, wire to the first branch, insertion delay by band and macro row at SS and FF, clock OCV of the worst paths); sign-off ``clocks``; ``make clock-skew``
     - r08 (second level at (161.1, 124.3) and (164.9, 124.6) um, 105 ps from the pin at SS; all registers 323.4 to 370.0 ps at SS, west and east means 346.5 and 342.8 ps; the centre root was the slower tree); the same in release run r09's ``make clock-structure``
   * - DR-14
     - minor
     - The sequencer-to-macro-address path is about 530 ps, not 320 ps. It still passes.
     - Budget corrected.
     - ``make timing``, sign-off ``slack``
     - r07 (sign-off setup +56.7 ps at SS, worst path from ``ld_valid``)
   * - SR-1
     - serious
     - A load is squashed while two of its rows wait in the input skid register. Without an owner, those rows are written into the next load's tile as its rows 0 and 1.
     - ld_ready is high only for a load held in the load engine. Every skid row is marked with its load, and a squash removes only the rows of squashed loads.
     - ``squash`` (loads squashed with their port stalled, then reads of the next load's tile), ``random``
     - held
   * - SR-2
     - serious
     - A core reset of four clk cycles falls inside an APB access that needs the core side. A pclk synchronizer can miss it, so the APB side never sees an acknowledge and pready never rises.
     - The core reset asynchronously sets a flag on the APB side, which stays set until the pclk logic has seen it, ended the access with PSLVERR and marked any BIST run as aborted.
     - ``resets`` (core resets during core-side accesses)
     - held
   * - SR-3
     - serious
     - A squash takes effect while row 0 of a compute is on mu_opa and mu_opb but not yet taken. Cut off there, the matrix unit has seen a partial operation, or a row shown on the port is withdrawn.
     - An operation counts as gone out once its row 0 has been read from its bank. From then all 16 rows are sent and its results are taken and dropped.
     - ``squash`` (with the port stalled and ready), the testbench's check that every operation is sent whole or not at all
     - held
   * - SR-4
     - serious
     - Tags 3 and 9 first appear together in one mask, so their checkpoints have no known age. Tag 3 mispredicts and the checkpoint of 9 survives, so a later carrier of a reused tag 9 takes none and a mispredict of 9 restores a stale map.
     - On a mispredict, every checkpoint taken at the same dispatch as the mispredicted tag's, or later, is freed.
     - ``branch`` (two tags first seen in one mask, then one mispredicted), the model's ``selftest --break-checkpoint-age``
     - held
   * - SR-5
     - serious
     - A dispatch word waits with disp_ready low while its tag resolves. If the core leaves the word unchanged, a resolved tag enters the queue, and a later branch that reuses the tag squashes or keeps the wrong instruction.
     - Dispatch means the transfer. While disp_ready is low the core clears resolved tags from the waiting word, or withdraws a squashed word (interface rule).
     - ``branch`` (a word waiting behind 32 uncommitted instructions and behind the tile reserve), with the testbench's check of the core's rules
     - held
   * - SR-6
     - serious
     - Scan capture paths between the clk flops and the APB clock tree's flops are asynchronous in func and bist and, with scan_en fixed at 1 in shift, timed in no mode.
     - The shift mode fixes only test_mode and leaves scan_en free, so shift and capture paths are both timed at 10 ns.
     - Sign-off timing in the shift mode, ``make check-place`` (unconstrained endpoints)
     - r07 (shift setup +3,952 ps and hold +8.6 ps at FF; ``constrained`` passes)
   * - BR-1
     - serious
     - Rows are granted in cycles 4 to 7 and mu_op_ready falls in cycle 7. The band register is loaded on every read and cannot hold its row, so the rows of cycles 5, 6 and 7 arrive behind the row waiting in the output register, and a two-row skid buffer loses the third.
     - Three skid rows behind each read port's output register (``SKID_ROWS`` = 3), with four credits. DR-3's fix changes accordingly.
     - ``random``, ``stalls``
     - 1ac0269
   * - BR-2
     - serious
     - ``random`` seed 1 on RTL 05b0557: a compute's source B was granted bank 1 before source A got bank 4. A squash in between still let row 0 of A out after the squash had taken effect.
     - The arbiter grants a compute's pair whole, in both banks together or not at all.
     - ``random`` seed 1, the testbench's bound on squashed rows at the read ports
     - bc44c57
   * - BR-3
     - serious
     - At the end of a BIST run the ports reopened while bist_active, two registers short of the collar muxes, still held the payload macros on the BIST path, so the first payload write after the run was lost.
     - The controller drops bist_active two cycles before busy falls, so every collar is back on the functional path when the ports reopen.
     - ``bist`` (a dispatch waits through the run), ``resets``
     - 05b0557
   * - BR-4
     - serious
     - Flattened, synthesis merged the address and enable muxes of a bank's two macros, which sit in opposite halves of the die, so no placement could keep that collar logic within 10 um of both. In r03 every macro had collar cells over 10 um away.
     - The collar modules are kept apart in synthesis (about 9,000 cells more), and each collar is held in a fence 9 um deep along its macro's pin edge (worst cell 9.47 um).
     - ``make check-collar``
     - 24c9d6f, aab4334

Release 1.1
-----------

Release 1.1 changes the APB register block as a metal-only ECO on the layout of release 1.0 (specification, section
Release 1.1). Its plan had the same kind of reading before work began, and ECO-1 to ECO-5 are its findings. Runs r11
(the change made and checked on the rebuilt layout of release 1.0), r12 (``make signoff`` from a clean checkout)
and r13 (the release call) are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - serious
     - The ECO's configuration includes the block's and sets ``design`` or ``[files]`` again, and sign-off stops with "already set ... by an included file". Left unset, ``rtl`` compares the changed netlist with the 1.0 RTL and fails on ``prdata[1:0]`` of an ``ID`` read, and ``bench``, ``gatesim``, ``coverage`` and ``mutants`` test 1.0.
     - ``signoff/mxiq_common.toml`` holds what both layouts share, with the locked limits. ``signoff/mxiq.toml`` and ``signoff/mxiq_eco.toml`` include it and each name their own design description and files, the ECO's those of the patched copy.
     - The whole sign-off of the changed layout: ``rtl``, ``equiv``, ``bench`` and ``gatesim`` on the patched copy
     - r12
   * - ECO-2
     - serious
     - ``make signoff BUILD=<ECO build>``: sign-off and the own checks depend on flow stages, and the ECO build has no stage stamps, so make synthesizes and lays out the 1.0 RTL over the changed layout. ``frozen`` then fails or compares 1.0 with itself, and the hand-off packages 1.0 as 1.1.
     - ``make eco`` marks its build, copies in the release files that the change keeps (placement DEF, bump sites, the filled layout's SDC, the final DEF as the frozen start) and the patched copy's netlist. In a marked build every flow stage is refused, and sign-off, the own checks, the pictures and the hand-off read the build without flow prerequisites.
     - ``make eco-guard-fault`` (the first stage refused in a marked build, an own check of every ECO sign-off), ``make base-check`` in ``make signoff``
     - r11, r12
   * - ECO-3
     - serious
     - The ``design`` check allows 12 runs and the testbench has 12, so added runs fail ``design``. Every run's start-up reads revision 0x01, and the ``bist`` run writes ``ID`` expecting no error, so every 1.0 run fails on the patched RTL.
     - The new cases go into ``bist`` and ``resets``. ``eco/tb.patch`` changes only those two expectations, and the new cases' own failure lines on the 1.0 RTL show that they test the change.
     - ``design`` and ``bench`` of the ECO configuration, in CI too; the failure lines on 1.0 in run r11
     - r11
   * - ECO-4
     - serious
     - Two whole sign-offs side by side on a 48 GB machine, each planning on most of the memory: one is killed, and a check that can't run fails. Sequential sign-offs of both layouts in both ``make signoff`` and the release call take about nine and a half hours.
     - One whole sign-off at a time. ``make signoff`` rebuilds the 1.0 layout and holds it to release 1.0's checksums, so the release's sign-off of it (run r09) stands, and signs off only the changed layout, with ``--record``. The release call does the same with ``--release``.
     - The records of runs r12 and r13, with the time of each step
     - r12, r13
   * - ECO-5
     - serious
     - Sign-off draws its 50 mutants over the whole RTL by a fixed seed, so about one lands in the APB block, and the changed terms go untested by mutation.
     - Three planted faults in the ECO configuration, each reverting one changed term of the patched copy: the error on ``ID`` and ``STATUS`` writes, the error on ``FAIL`` and ``CYCLES`` writes, and the revision.
     - ``faults`` of the ECO configuration's whole sign-off
     - r12

The change and its tests:

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - Item
     - Case
     - Covered by
     - Status
   * - Changed logic
     - The next state of ``u_apb.error_q``, ``rdata_q[0]`` and ``rdata_q[1]`` in 34 spare gates, joined by wires alone (``eco/apb.eco``); no cell added, removed, moved or resized.
     - ``equiv`` and ``rtl`` against the patched copy, ``frozen`` and the goals of the ECO configuration, the equivalence log in tools/
     - r11, r12
   * - ``ID``, ``STATUS`` written
     - Error, read data 0, no effect, 0 wait states, whatever the byte strobes; the register reads back unchanged.
     - ``bist`` before the first run, and after it for ``STATUS``; fault ``eco_id_status_write_ignored`` (``apb_id_status_write_ignored`` from release 1.2 on)
     - r11, r12
   * - ``FAIL``, ``CYCLES`` written
     - Error after the crossing, with the wait states of a read; the results of the last run read back unchanged.
     - ``bist`` before and after the first run; fault ``eco_fail_cycles_write_ignored`` (``apb_fail_cycles_write_ignored``)
     - r11, r12
   * - ``FAIL`` written during a run
     - Error; the run goes on and ends with its usual results and cycle count.
     - ``bist``, third run
     - r11, r12
   * - Write in the release cycle of ``presetn``
     - Held until the APB side leaves reset, then an error, for each of the four registers.
     - ``resets``
     - r11, r12
   * - Write while the core domain is in reset
     - Error for each of the four registers; ``FAIL`` and ``CYCLES`` end as any core access in a reset.
     - ``resets``
     - r11, r12
   * - Write after the release of ``rst_n``
     - ``FAIL`` and ``CYCLES`` set up 0 to 4 ``pclk`` cycles after releases at random phases, ``ID`` and ``STATUS`` at once: an error in every case.
     - ``resets`` seed 8; on the 1.0 RTL only the writes that reach the core side (3 and 4 cycles) can fail
     - r11, r12
   * - Revision 0x02
     - ``ID`` reads 0x4D51_0802 at 8 banks.
     - The start-up of every run; fault ``eco_revision_0x01`` (``apb_revision_0x01``)
     - r11, r12

Release 1.2
-----------

Release 1.2 lays out the function of release 1.1 again, in the same outline and pins and under the same limits, to
give back the area and power that the layout of releases 1.0 and 1.1 added (specification, section Release 1.2).
Its plan had the same kind of reading before work began, and RC-1 to RC-8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RC-1
     - serious
     - A recovery goal still missed after three attempts is listed in signoff/pending. ``--release`` fails on every listed row, so the release call ends in SIGNOFF FAIL and stops before the hand-off.
     - ``make release`` counts the sign-off rows of signoff/pending and runs the whole sign-off without ``--release`` while one is listed, so that it ends in SIGNOFF OPEN with exactly those rows. An own check that misses and is listed under a key without a colon is reported open, and the call goes on to the hand-off.
     - The release call's record: SIGNOFF PASS with ``--release``, or OPEN with exactly the listed rows
     - release.mk and Makefile at b6f9394; release call r21 (cf503e7): ``SIGNOFF OPEN`` with only ``goals``, the listed power goal, open, and the call went on through the hand-off
   * - RC-2
     - serious
     - Once the change of release 1.1 stands in ``rtl/`` and ``tb/``, ``make ci`` still copies the tree and applies the eco/ patches, which patch reports as already applied, and ``make signoff`` starts with the checksums of release 1.0, which the new netlist fails.
     - The fold commit took the ECO copy out of CI and pointed ``make signoff`` and ``make release`` at the new layout; the patches, the change list of 1.1 and the checksums of 1.0 stay at commit 98cbe0c.
     - CI on the fold commit; ``make signoff`` from a clean checkout
     - CI passed 9 of 9 at b6f9394; the whole ``make signoff`` from an empty build ran in runs r16 (764cd36) and r18 (ef61696)
   * - RC-3
     - serious
     - The power baseline could come from the layout of release 1.1 or from a fresh layout of the folded RTL, which differ by 1.1 mW, and the power window and workload are the project's own settings, so a quieter part of the workload could meet the goal.
     - The baseline is sign-off's power check on the released layout of 1.1, written into the goal as a number (45.68 mW, 90% of 50.765 mW) with its run; the power settings stay as release 1.1 has them.
     - The record of run r14; the goal's comment in ``signoff/mxiq.toml``
     - r14
   * - RC-4
     - serious
     - The new layout moves cell area and power by more than the 2% that ``record`` allows, and ``--release`` can't record, so a first release call would fail ``record`` after some 140 minutes.
     - A whole ``make signoff`` with ``--record`` on the final flow commit, with its row of runs/signoff.csv committed before the release call starts.
     - The recording run and the release call's ``record`` check
     - recording run r18 (ef61696), its row committed in a7e7822; release call r21 (cf503e7): ``record`` passed, its figures equal to r18's
   * - RC-5
     - serious
     - With the testbench locked, a sign-off at release 1.0's or 1.1's commit fails ``lock``, and after the fold ``make gds`` on the mainline builds the new RTL, so the README's commands for rebuilding 1.0 were wrong.
     - The README gives, for each earlier release, the commit and commands that rebuild its layout, and says that its sign-off stands on run r09 or r13.
     - The README at every landing
     - b6f9394 on
   * - RC-6
     - minor
     - The loss of run r08x, a hold buffer between ``ld_valid`` and its port buffer, can't be mended by raising the input's minimum delay, which the specification sets at 0.
     - The buffer's place is the fix. The wires from the input ports to their buffers are kept from repair, and the shift mode's setup repair at the tree, which sees 10 ns of period, changes only failing paths, since a repair of the whole design there moved 12,422 cells against the functional timing.
     - Run r15: no hold buffer on the wires of ``ld_valid`` with the chains stitched after the tree; run r20: the buffer of r08x traced to ``head_valid``, whose delay now stands at its own D pin (run r18)
     - r15, r20
   * - RC-7
     - minor
     - The locked pending list, copied in beside signoff/pending, stops every sign-off run with two lists of open items.
     - The lock is copied in with ``--exclude pending``.
     - CI (``lock``)
     - b6f9394 on
   * - RC-8
     - minor
     - A target of 13,100 um2 of cells comes to 47.99% by a rounded tap area.
     - The target is sign-off's own ``utilisation_pct``, at most 48.0.
     - The ``goals`` check
     - 79cfb05

Release 2.0
-----------

Release 2.0 is the same block at 1066.7 MHz, in the same outline and pins (specification, section Speed grade at
1066 MHz). Its plan had the same kind of reading before work began, which recomputed the port budgets, the macro
power, the 904.5 ps after setup uncertainty, the port register window and the testbench period and found them
consistent; SG-1 to SG-6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SG-1
     - serious
     - Placement repair puts the first SLVT cell into the placed DEF. The floorplan check, the pictures, the scan, collar, observation and x-propagation checks and the drop analysis read LVT and RVT views only, so CI fails on the placed DEF, ``make signoff`` stops at its final picture before sign-off starts, and the drop analysis leaves out the SLVT cells' power.
     - Every LEF and Liberty list of the project comes from one list of thresholds; every own check and CI run once on a placed layout that holds SLVT cells before SLVT lands.
     - CI and every own check on a layout with SLVT cells
     - open
   * - SG-2
     - serious
     - ``check-vt`` reads the placed DEF only. Repair after the tree, after global route and after routing adds SLVT, so a final layout at 29% passes at the 20% that placement left, and its all-SLVT planted fault can catch neither a wrong file nor a share just over the bar.
     - ``check-vt`` reads the layout being signed off, fails over 28% and on any SLVT hold buffer, clock-tree, spare or tie cell, and its planted fault is that layout at 28.1%.
     - ``check-vt`` and its fault in the release call
     - open
   * - SG-3
     - serious
     - Taking in only the clock and the macro power leaves the project's own budgets of the scan ports in ``func`` and ``bist`` (555 ps) above the half period that the constraints give them (468.75 ps), so ``sdc`` fails; the shift mode keeps 445 to 610 ps against the new constraints; the hand-off SDC fault looks for 445 ps and stops the release call after sign-off; the port window stays 56 ps; and the release call compares with release 1.1's manifest.
     - The commit that takes the grade in takes every 900 MHz figure of the tree, found by search, each of these among them.
     - CI on the grade's first commit; the release call's hand-off fault and comparison
     - open: taken in, CI and the release call to run
   * - SG-4
     - serious
     - ``check-cells`` keeps release 1.2's cap of 20,000 cells added, which fails at 48.0% utilization, some 83 um2 above release 1.2 and below the grade's 49.1% budget; raising the cap instead leaves release 1.1's breakdown (29,289) under the bar, so the planted fault fails.
     - The added-cell cap goes with release 1.2; ``check-cells`` keeps the bar of 1,000 hold buffers on scan links, on which its fault is keyed; utilization at most 49.1% is the area goal.
     - ``check-cells`` and its fault; the ``utilisation_pct`` goal
     - open
   * - SG-5
     - minor
     - The drop analysis by BIST group gives every cell its functional power, and its functional case switches on all 18 macros, so that case bounds every group. At 1.185 times the power it reads about 3.1% whatever ``NUM_GROUPS`` is, and the script wrote in 3 groups.
     - Smaller groups are dropped as a lever and the grid is strengthened; the script takes ``NUM_GROUPS`` from the RTL; a group may be analyzed with the BIST run's own activity if both figures are recorded.
     - ``make ir-groups`` on the grade's layout
     - open: the grouping and the macro power are read from the RTL and the limits
   * - SG-6
     - minor
     - M8 and M9 already carry straps at the widest that the deck allows, so added grid metal can only go on M5 to M7, which carry the crossbar over the macro rows and nearly every signal pin.
     - Strap changes go on M5 to M7 and are priced in tracks at global route, with no overflow, before they are taken.
     - ``make channels`` at global route in the run record of the grid change
     - open

Repairs before release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Simulation of the mainline at commit 5d04d46 found four faults in the RTL and one in the constraints, RP-1 to RP-5.
Each new testbench run failed on that RTL and passes on the repaired one, at 8, 9 and 10 banks (``make bench-banks``).
The repaired block is laid out and signed off in runs r26 to r29.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RP-1
     - serious
     - ``rst_n`` low for 7.8 ns, 0.9 ns into the setup phase of a start write to ``CTRL``, with every port ready: the write ends with ``apb_pslverr`` 1, but a whole BIST run begins 15 ``clk`` cycles after the release, and the 11 instructions dispatched since never complete. The completer raised its request before it saw the core reset flag, and the core side, out of its short reset and armed again, took it.
     - The core reset flag clears the request register at once and holds it until two ``pclk`` edges after the reset, when the completer has seen the synchronized flag and ends the access with an error.
     - ``+test=start_reset`` at 0.9375 and 1.111 ns; sign-off ``crossings``
     - r29
   * - RP-2
     - serious
     - A core reset near the ``pclk`` edge that completes a read of ``CYCLES``: ``hold_core`` read the raw flag, so ``apb_pready`` fell between ``pclk`` edges and about 38 flops could take different next states, one split of which left ``apb_pready`` low for ever.
     - Every decision reads the synchronized flag (``STATUS`` bit 4) alone, and the APB outputs come from ``pclk`` registers; the crossing entry of the synchronized core reset names the flops that take it.
     - ``+test=access_reset``, and the check in every run that the APB outputs change only on ``pclk`` edges; sign-off ``crossings``
     - r29
   * - RP-3
     - serious
     - At 10 banks, 30 rounds of a mispredict behind a held load: 22 loads are then accepted where 21 may be, and at 9 banks a store returns another load's rows. The squash count was taken at 7 bits from the 6-bit allocation counter.
     - The difference is taken at the counter's width.
     - ``+test=reserve`` at 9 and 10 banks
     - held
   * - RP-4
     - serious
     - At 9 banks a store of a tile in bank 8 sends 16 rows of zero. The read crossbar had ``NUM_BANKS / 2`` pairs.
     - ``(NUM_BANKS + 1) / 2`` pairs, the last of one bank at an odd count.
     - ``+test=bank_reads`` at 7 and 9 banks
     - held
   * - RP-5
     - serious
     - The collar-select case analysis of ``func``, ``bist`` and the hand-off SDC matched ``*active_q*``, which also holds ``u_bist.active_q``, so its path to the ten copies was timed at speed in no mode.
     - The case names only the copies (``*u_bank.active_q*`` and ``*u_payload_*.active_q*``), ten pins in each file.
     - sign-off ``slack`` (72 items, 66 before)
     - r29
