Design review
=============

The plan was reviewed before any design work, and each finding below was worked through a concrete case. DR-1 to DR-14 come from the first reading of the plan and SR-1 to SR-6 from a second reading. Every finding is fixed in the specification or the interface, and the last column names the testbench run (``+test=NAME``), model run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A load writes the last row of p12 in cycle 40, and a compute that reads p12 is renamed in the same cycle. It reads the scoreboard before the update, its entry is not yet valid for the wakeup, its ready bit never sets and the queue deadlocks.
     - The rename cycle's wakeups are bypassed into the entry being written, and a tile's scoreboard bit is cleared when it is allocated.
     - +test=wakeup_at_rename (consumer dispatch swept over a window around the producer's last row write, with a watchdog)
   * - DR-2
     - serious
     - After reset, load t0, load t1, compute t2 = t0 x t1 puts both loads in one bank with lowest-free allocation, and the compute runs at half rate. A steady load, compute, store kernel had two streams in one bank in every slot, so the throughput target cannot be met.
     - The reset map spreads the architectural tiles over the banks, and a rotating allocator prefers banks that the new tile's neighbours do not use. The reference model showed that avoiding the banks of the operations held in the engines is not enough, because rename runs far ahead of the engines and the free list is nearly empty (2,662 conflicts, 59%). The allocator instead avoids the banks of the instruction renamed just before, and dispatch keeps NUM_BANKS + 1 tiles free. The model then shows no conflict at 8 banks.
     - +test=sustained_kernel (row_rate_pct, goal 100, and the bank-conflict count); the model's kernel run on the same kernel
   * - DR-3
     - serious
     - Rows are granted in cycles 4, 5 and 6, and mu_op_ready falls in cycle 7. Only two row registers lie between the macro and the pin, so the third row is lost or its bank is given away under it.
     - Every read port has four credits (band register, port register, two-row skid buffer), taken at grant and returned at transfer. Input ports have a two-entry skid register with a registered ready.
     - Random ready gaps on every port in every run, with the scoreboard checking that no row is lost or repeated; +test=long_stalls (long stalls on each port in turn)
   * - DR-4
     - serious
     - If the memory pipeline holds a store's rows until the store commits, the store never completes, never commits, and the core hangs.
     - Interface rule: the memory pipeline takes all 16 rows of a store without waiting for its commit.
     - The testbench's memory model inserts gaps but never waits for commit, in every run; +test=sustained_kernel
   * - DR-5
     - serious
     - Tag 5 is reused, and its first new carrier is dispatched in the cycle the new branch mispredicts. Its rename both saves checkpoint 5 and restores from it, so the map points at a free tile and another tile leaks. After enough of these the free list is empty and the block deadlocks.
     - Rename applies the registered resolution first. A correct resolution removes the tag before the checkpoint decision, a mispredict cancels the renaming instruction's tile, map, log and checkpoint writes, and the map is restored only from a checkpoint valid at the start of the cycle.
     - +test=resolve_at_first_carrier (correct and mispredict, in the same cycle as the dispatch and one cycle before); +test=tag_reuse; the free-list conservation assertion in every run and in the model's selftest
   * - DR-6
     - serious
     - A load is selected in the cycle its tag mispredicts. The squash clears the rename stage, queue and engines, but the load sits in the select-to-accept register, enters the engine, takes the next correct-path load's rows into a freed tile and completes a reused ROB index.
     - Every register that carries a mask is squashed, including select, engine accept, the operand pipeline, port registers, the result writer and the completion output.
     - +test=squash_sweep (mispredicts at every offset around issue, row 0 and row 15); assertions that no row, write, wakeup or completion of a squashed instruction appears after the squash takes effect
   * - DR-7
     - serious
     - A write to the BIST start is acknowledged by the core side, then rst_n asserts before the APB side samples the acknowledge. The request stays high and the core side repeats the write after reset, so a second run starts. Held in reset, the core side stalls the APB bus forever.
     - Each domain's reset state is synchronized into the other. During a core reset, accesses that need the core side end with PSLVERR and the request drops, an interrupted run reads back as aborted, and after reset the core side waits to see the request low.
     - +test=reset_core_mid_access; +test=reset_core_mid_bist; +test=reset_apb_mid_access; +test=access_after_reset
   * - DR-8
     - serious
     - rst_n falls 200 ps before a clock edge while disp_ready and rob_cpl_valid are high. With synchronous resets only, the core completes a dispatch and takes a completion at that edge, and the instruction is lost. With the clock stopped in reset, both stay high.
     - Every output valid and ready is gated with its own domain's asynchronously asserted reset.
     - +test=reset_phase (each reset at random phases in mid-traffic), with an assertion that no handshake completes while its reset is asserted
   * - DR-9
     - serious
     - The plan sets the bank count from the synthesized count. Its first cell table gave about 43,000 cells at 8 banks and 48,400 at 10, so the rule picks 10, where 20 macros side by side are 332 um wide before channels and the drawn arrangement cannot exist.
     - The cell table is corrected to about 50,000 synthesized cells at 8 banks. Another count gets its own arrangement, placed before the outline freezes: 10 banks as rows of 8, 8 and 4 macros in about 367 x 229 um, 6 banks as two rows of 6.
     - The first synthesis run's cell count per unit in runs/, the chosen count, and a placement run of its arrangement
   * - DR-10
     - serious
     - The grid was to be sized for one BIST group of four macros (13.6 mW), but the functional workload has ten macros active (31.6 mW) and sign-off puts 3 mW on all 16. A grid that just holds one group fails the sign-off IR check.
     - The grid is sized for the functional case that sign-off analyzes, and the BIST group size is derived from that grid, at most eight macros.
     - The sign-off IR check; the project's IR run for each BIST group with its macros at their stated power
   * - DR-11
     - minor
     - A macro row is 326 um of the 332 um outline. A channel's collars and first mux level fill about 60% of its rows beside 1,040 pins, and after the freeze a channel can widen by 1.5 um at most.
     - Halos are set explicitly, and channel cells and tracks are checked at global route before the freeze. The first mux level may move to the channel mouths.
     - The global route congestion report of the chosen floorplan before the freeze, recorded in runs/
   * - DR-12
     - minor
     - The cell table undercounted the collars (about 865 cells each, not 611) and the read crossbar (10,800, not 9,000), which moves the bank count.
     - Table corrected.
     - The first synthesis run's cell count per unit
   * - DR-13
     - minor
     - A clock trunk fed from its west end reaches the east channel columns about 200 ps after the west ones, against a 56 ps window for port registers.
     - The trunk is fed at its centre.
     - The sign-off clock check (port registers near the mean arrival) and the project's skew script
   * - DR-14
     - minor
     - The sequencer-to-macro-address path is about 530 ps, not 320 ps. It still passes.
     - Budget corrected.
     - Placed timing at the slow corner
   * - SR-1
     - serious
     - A load is squashed while two of its rows wait in the input skid register. Without an owner, those rows are written into the next load's tile as its rows 0 and 1, and every later row of that load is shifted.
     - ld_ready is high only for a load held in the load engine. Every skid row is marked with its load, and a squash removes only the rows of squashed loads.
     - +test=squash_load_skid (mispredict of a load with rows in the skid register and the next load already waiting)
   * - SR-2
     - serious
     - A core reset of four clk cycles falls inside an APB access that needs the core side. A pclk synchronizer samples every 10 ns and can miss it, so the core side drops the request, the APB side never sees an acknowledge and pready never rises.
     - The core reset asynchronously sets a flag on the APB side, which stays set until the pclk logic has seen it, ended the access with PSLVERR, dropped the request and marked any BIST run as aborted.
     - +test=short_core_reset_apb (a four-cycle core reset at several points of a CTRL write and of a FAIL read)
   * - SR-3
     - serious
     - A squash takes effect while row 0 of a compute is on mu_opa and mu_opb but not yet taken. If the operation is cut off there, the matrix unit has seen a partial operation, or a row shown on the port is withdrawn.
     - An operation counts as gone out once its row 0 has been read from its bank, earlier than it is shown. From then all 16 rows are sent and never withdrawn, and its results are taken and dropped.
     - +test=squash_row0 (mispredict in the cycles around the row 0 read, with mu_op_ready low and high); the testbench's check that every operation on mu_op has exactly 16 rows
   * - SR-4
     - serious
     - Two branches with no matrix instruction between them put tags 3 and 9 into one mask for the first time, so their checkpoints have no known age. Tag 3 mispredicts and the checkpoint of 9 survives. The core reuses tag 9, its first new carrier finds a valid checkpoint and takes none, and a later mispredict of 9 restores a stale map.
     - On a mispredict, every checkpoint taken at the same dispatch as the mispredicted tag's, or later, is freed. A still-open tag gets a new checkpoint from its next carrier.
     - +test=same_mask_tags (both orders of resolution, with reuse of the surviving tag); the model's selftest, which fails with --break-checkpoint-age
   * - SR-5
     - serious
     - A dispatch word waits with disp_ready low while its tag resolves. If the core leaves the word unchanged, a resolved tag enters the queue, and a later branch that reuses the tag squashes or keeps the wrong instruction.
     - Dispatch means the transfer. While disp_ready is low the core clears resolved tags from the waiting word, or withdraws a squashed word, from the cycle after the resolution (interface rule).
     - +test=resolve_while_waiting (resolutions while disp_ready is held low by a full queue and by the tile reserve), with the testbench's check of the core's rules
   * - SR-6
     - serious
     - Scan capture paths between the clk flops and the flops of the APB clock tree are asynchronous in func and bist and, with scan_en fixed at 1 in shift, timed in no mode. Capture can fail at test.
     - The shift mode fixes only test_mode at 1 and leaves scan_en free, so shift and capture paths are both timed at 10 ns.
     - The sign-off timing run in the shift mode, and the flow's check for unconstrained endpoints
