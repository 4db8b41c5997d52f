r02: bank count
===============

The plan sets ``NUM_BANKS`` to the allowed value whose synthesized count comes nearest to 50,000 cells. We
synthesized RTL commit bc44c57 flat at 1.111 ns, with clock-gate inference, at 6, 8 and 10 banks
(``make bank-counts``):

========== ============ ========== ======================
NUM_BANKS  Flat cells   Registers  Tile register file
========== ============ ========== ======================
6          53,911       15,800     17,189
8          59,170       15,902     21,748
10         65,636       16,323     26,629
========== ============ ========== ======================

Six banks come nearest to 50,000, but the specification's throughput target decides against them. The reference model
runs the sustained kernel at 79% of one row per cycle with 6 banks and 97% with 7, against 100% at 8, 9 and 10
(``python3 model/mxiq_model.py kernel``), because five streams and the rotation of new tiles need more banks than
streams. We keep 8 banks, the planned count. The extra cells over the plan's table sit in the sequencer's port
buffers (three skid rows behind each read port, see the specification) and in the register count, not in the banks.
