r11: the change of release 1.1 made and checked on the layout of release 1.0
=============================================================================

Run r11 is the working run of the release 1.1 change (specification, section Release 1.1): the change list
``eco/apb.eco`` made on a rebuild of the release 1.0 layout with ``make eco``, and each version checked with
``make eco-signoff`` (sign-off with ``--only`` into a folder of its own) and the checks of our own. Every rebuild of
the 1.0 layout used here passed ``make base-check``: its netlist, databases, final DEF, netlist and SPEF and bump
sites carry the checksums of release 1.0 (``eco/release_1.0.sha256``). The whole sign-off of the change is run r12.

The logic
---------

``eco/apb.patch`` is the RTL change. Synthesized, the patched copy differs from release 1.0 in the next state of
three registers of ``u_apb``, each on one condition:

==================  ===================================================================================
Register            Change of its next state
==================  ===================================================================================
``error_q``         set by a write to ``ID`` or ``STATUS`` taken in ``IDLE``, and by an acknowledged
                    write to ``FAIL`` or ``CYCLES`` (``WAIT_ACK``, core domain up, select not ``CTRL``)
``rdata_q[0]``      cleared by a read of ``ID`` taken in ``IDLE`` (revision bit 0 falls)
``rdata_q[1]``      set by that read (revision bit 1 rises)
==================  ===================================================================================

Each term also needs the APB side out of reset, which is ``test_mode ? ~presetn : ~u_rst_apb.stage2_n``.
``eco/apb.eco`` builds the conditions from register outputs (their ``QN`` pins) and buffered ports, and joins them
to the old next state, which stays on its net and feeds the spares. The script's report (``eco.rpt`` beside the
changed layout) gives the logic of the change in the order it is built:

.. code-block:: text

    eco_presetn_n = inv(net2820)                         presetn
    eco_test_mode_n = inv(port_net_322484)               test_mode
    eco_apb_reset = mux(port_net_322484, eco_presetn_n, eco_test_mode_n, _006988_)
    eco_state0_n = buf(_002379_)                         state_q[0]/QN
    eco_state1_n = buf(_002380_)                         state_q[1]/QN
    eco_addr_11_10_low ... eco_addr_0_low = nor2 of paddr pairs, paddr[0] with eco_apb_reset
    eco_addr_high_n, eco_addr_mid_n, eco_addr_low_n = nand2 of those
    eco_idle_n = nand2(eco_state0_n, eco_state1_n)
    eco_addr_upper = nor2(eco_addr_high_n, eco_addr_mid_n)
    eco_idle_addr_low = nor2(eco_addr_low_n, eco_idle_n)
    eco_local_ro_n = nand2(eco_addr_upper, eco_idle_addr_low)
    eco_write_n = nand2(net1653, net1690)                psel, pwrite
    eco_read_word0 = nor2(net1690, net1645)              pwrite, paddr[3]
    eco_read_id_n = nand2(net1653, eco_read_word0)
    eco_wait_run = nor2(eco_apb_reset, eco_state1_n)
    eco_ack_write = nor2(_006990_, _006999_)             u_ack_sync.sync_q/QN, write_q/QN
    eco_ack_write_n = nand2(eco_wait_run, eco_ack_write)
    eco_core_up_n = nand2(eco_state0_n, _006989_)        u_core_down_sync.sync_q/QN
    eco_core_ro = aoi21(_002479_, _002480_, eco_core_up_n)   sel_q[0]/QN, sel_q[1]/QN
    eco_core_ro_n = inv(eco_core_ro)
    eco_core_ro_write = nor2(eco_ack_write_n, eco_core_ro_n)
    eco_error_keep_n = nor2(net34606, eco_core_ro_write) old next state of error_q
    eco_error_next = oai21(eco_local_ro_n, eco_write_n, eco_error_keep_n)    -> error_q/D
    eco_rdata0_next_n = oai21(eco_local_ro_n, eco_read_id_n, net34639)       old next state of rdata_q[0]
    eco_rdata0_next = inv(eco_rdata0_next_n)                                 -> rdata_q[0]/D
    eco_rdata1_old_n = inv(_045152_)                                         old next state of rdata_q[1]
    eco_rdata1_next = oai21(eco_local_ro_n, eco_read_id_n, eco_rdata1_old_n) -> rdata_q[1]/D

The spares used, each the nearest unused one of its kind to the pins it joins (distance between the cell's centre
and the centre of those pins, Manhattan):

==================  =====  ==================  =====  ========
Line                Kind   Cell                Group  Distance
==================  =====  ==================  =====  ========
presetn_n           inv    spare_m9_inv_2      m9     17.5 um
test_mode_n         inv    spare_m9_inv_1      m9     26.6 um
apb_reset           mux    spare_m9_mux_1      m9     11.5 um
state0_n            buf    spare_m9_buf_0      m9     11.7 um
state1_n            buf    spare_m9_buf_1      m9     13.2 um
addr_11_10_low      nor2   spare_m9_nor2_3     m9     23.5 um
addr_9_8_low        nor2   spare_m9_nor2_2     m9     23.1 um
addr_7_6_low        nor2   spare_m9_nor2_0     m9     23.0 um
addr_5_4_low        nor2   spare_m9_nor2_1     m9     22.9 um
addr_2_1_low        nor2   spare_m8_nor2_3     m8     55.9 um
addr_0_low          nor2   spare_m8_nor2_2     m8     46.5 um
addr_high_n         nand2  spare_m9_nand2_3    m9     0.6 um
addr_mid_n          nand2  spare_m9_nand2_0    m9     2.4 um
addr_low_n          nand2  spare_m8_nand2_3    m8     0.8 um
idle_n              nand2  spare_m9_nand2_1    m9     1.0 um
addr_upper          nor2   spare_m8_nor2_1     m8     36.6 um
idle_addr_low       nor2   spare_m8_nor2_0     m8     19.5 um
local_ro_n          nand2  spare_m8_nand2_0    m8     2.0 um
write_n             nand2  spare_m9_nand2_2    m9     17.9 um
read_word0          nor2   spare_c7_nor2_3     c7     87.5 um
read_id_n           nand2  spare_c7_nand2_0    c7     42.6 um
wait_run            nor2   spare_m7_nor2_3     m7     71.9 um
ack_write           nor2   spare_c7_nor2_2     c7     81.2 um
ack_write_n         nand2  spare_m8_nand2_1    m8     37.7 um
core_up_n           nand2  spare_m8_nand2_2    m8     40.4 um
core_ro             aoi21  spare_m9_aoi21_0    m9     6.6 um
core_ro_n           inv    spare_m9_inv_3      m9     1.2 um
core_ro_write       nor2   spare_m7_nor2_2     m7     55.2 um
error_keep_n        nor2   spare_c7_nor2_1     c7     45.7 um
error_next          oai21  spare_m9_oai21_0    m9     25.5 um
rdata0_next_n       oai21  spare_m8_oai21_1    m8     34.4 um
rdata0_next         inv    spare_m9_inv_0      m9     14.1 um
rdata1_old_n        inv    spare_m8_inv_3      m8     52.1 um
rdata1_next         oai21  spare_m8_oai21_0    m8     25.5 um
==================  =====  ==================  =====  ========

The ``mux`` kind is the group's ``AO22x1`` with one input pair driven by the inverter. The three ``D`` pins move
from their old nets to ``eco_error_next``, ``eco_rdata0_next`` and ``eco_rdata1_next``. The report lists 72 nets
changed: the 34 new ones, the 27 signal nets that gained a spare input or lost a ``D`` pin, and 11 tie nets of the groups
m7, m8, m9 and c7 whose spares left them. The apb block sits beside group m9, on the east side of the middle band, so the
nearest free spares of a kind run out into m8, m7 and channel c7.

The versions
------------

=======  ======================================  =========================================================
Version  Change list                              Result
=======  ======================================  =========================================================
1        32 spares, 35 changes; the state         Routed with no violation in about 11 s, repeating byte
         flops' ``QN`` wired straight to the      for byte. ``--only lock, size, structure, placement,
         gates                                    grid, crossings, equiv, frozen, macros, lvs, parasitics,
                                                  slack, corners`` passed; ``electrical`` failed on 9 pins:
                                                  slew 0.330 ns at SS at ``spare_m7_nor2_3/B`` on the net
                                                  of ``state_q[1]/QN``, over the limit of 0.32 ns. Every
                                                  check of our own for an ECO build passed (19).
2        34 spares, 37 changes: two spare         ``frozen`` 10 of 10, ``equiv``, ``electrical`` 19 of 19,
         buffers drive the state to the gates     ``parasitics``, ``slack`` and ``corners`` passed; no cell
         (kept)                                   added, removed, moved or resized, 75 nets rerouted. Setup
                                                  +48.0 ps at SS; hold +27.5 (SS), +17.5 (TT), +10.5 (FF,
                                                  func and bist), +6.1 ps (FF, shift) from ``apb_psel``
                                                  through ``spare_m9_nand2_2`` and ``spare_m9_oai21_0`` to
                                                  ``u_apb.error_q``.
3        35 spares, 38 changes: a spare buffer    ``--only frozen, equiv, rtl, slack, corners, electrical,
         in front of ``apb_psel`` too             parasitics, routing, placement`` passed, 79 nets
                                                  rerouted, setup +48.7 ps; hold at FF in shift fell to
                                                  +4.9 ps, now from ``apb_pwrite`` through the same two
                                                  gates. Not kept.
=======  ======================================  =========================================================

In shift mode the APB inputs are timed from the mean clock arrival at the block's registers (0.198 ns at FF in
version 3's report), while ``u_apb.error_q`` is clocked through the test clock mux at 0.237 ns, so a two-gate path from an APB
input reaches it with little hold to spare. Release 1.0's least hold at FF was +9.9 ps. The change brings it to
+6.1 ps (version 2) on a path that is new; the other hold and setup figures of version 2 are within 1.5 ps of
release 1.0's. The buffer of version 3 only moved the
shortest path to the other input of the same gate, so it was dropped, and the list of release 1.1 is version 2.
Buffering both ``apb_psel`` and ``apb_pwrite`` was not tried.

Versions 1 and 2 were made and checked on an earlier rebuild of the 1.0 layout, version 3 and the final version 2
(final DEF ``009ed0d7e7095e97``, netlist ``d85b8f4764eac8d4``, SPEF ``03faf491b7004fd0``, first 16 hex digits of
SHA-256) on the rebuild of this record's last day; both rebuilds passed ``make base-check``.

Equivalence
-----------

The changed netlist of version 1 was proved equivalent to the synthesized patched RTL by the equivalence checker in
47 s, and the netlist of release 1.0 was shown not equivalent to it at ``apb_pslverr``
(tools/logs/eco_equiv.txt). Sign-off's ``equiv`` passed on versions 1, 2 and 3 and ``rtl`` on version 3, each with
``scan_en`` and ``test_mode`` held at 0: the branch of the reset term taken with ``test_mode`` at 1 is not proved,
and no case of the change drives ``test_mode`` to 1.

Testbench
---------

``eco/tb.patch`` applied with ``eco/apb.patch`` to a copy: all 12 runs pass in about 9 s of simulation. Applied
alone to a copy of the release 1.0 RTL (``scripts/run_bench.sh`` in that copy), every run fails, each first at the
revision read of its start-up:

.. code-block:: text

    FAIL test=bist rc=0: BENCH FAIL cycle 88 (99000): ID reads 4d510801
    ...the same line for the other ten runs; bist_fault stops at the models' $stop after it
    0 passed, 12 failed

The new cases fail on their own lines. In ``bist`` (14 errors):

.. code-block:: text

    BENCH FAIL cycle 367 (409000): APB write of 000 ended with pslverr 0
    BENCH FAIL cycle 2003 (2229000): before any BIST run: write of ffffffff to 000 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2084 (2319000): before any BIST run: write of 000000ff to 000 with pstrb 0000 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2165 (2409000): before any BIST run: write of ffffffff to 008 with pstrb 0001 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2246 (2499000): before any BIST run: write of 0000001f to 008 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2399 (2669000): before any BIST run: write of ffffffff to 010 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2588 (2879000): before any BIST run: write of 0003ffff to 010 with pstrb 0101 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2777 (3089000): before any BIST run: write of ffffffff to 014 with pstrb 0011 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 2966 (3299000): before any BIST run: write of 00000001 to 014 with pstrb 0000 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 5394 (5999000): after a BIST run: write of ffffffff to 010 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 5582 (6209000): after a BIST run: write of fffff875 to 014 with pstrb 0011 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 5699 (6339000): after a BIST run: write of ffffffff to 008 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 8145 (9059000): FAIL written during a BIST run: write of ffffffff to 010 with pstrb 1111 ended with pslverr 0, prdata 00000000

The first line is the changed expectation of release 1.0's own ``ID`` write. In ``resets`` (13 errors):

.. code-block:: text

    BENCH FAIL cycle 3163 (3519000): set up in the release cycle of presetn: write of ffffffff to 000 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 3235 (3599000): set up in the release cycle of presetn: write of ffffffff to 008 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 3352 (3729000): set up in the release cycle of presetn: write of ffffffff to 010 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 3469 (3859000): set up in the release cycle of presetn: write of ffffffff to 014 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 3766 (4189000): with the core domain in reset: write of ffffffff to 000 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 3847 (4279000): with the core domain in reset: write of ffffffff to 008 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 4126 (4589000): set up 0 pclk cycles after the release of rst_n: write of ffffffff to 000 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 4207 (4679000): set up 0 pclk cycles after the release of rst_n: write of ffffffff to 008 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 4899 (5449000): set up 3 pclk cycles after the release of rst_n: write of ffffffff to 014 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 5025 (5589000): set up 4 pclk cycles after the release of rst_n: write of ffffffff to 010 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 5151 (5729000): set up 4 pclk cycles after the release of rst_n: write of ffffffff to 014 with pstrb 1111 ended with pslverr 0, prdata 00000000
    BENCH FAIL cycle 5834 (6489000): with the aborted flag set: write of ffffffff to 008 with pstrb 1111 ended with pslverr 0, prdata 00000000

The resets run writes all four registers in each case, 12 writes in all, but on the 1.0 RTL a write to ``FAIL`` or
``CYCLES`` while the core domain is in reset, or set up 0 to 2 cycles after the release of ``rst_n`` while the APB
side still sees the core in reset, already ends with an error, as every core access in a reset does. Those cases
pass on 1.0 and so do not show the change; they check that the change keeps that outcome.

What was not done in this run
-----------------------------

* No whole sign-off: that is run r12. ``clocks``, ``sdc``, ``drc``, ``ir`` and the function checks of the patched
  copy were not run on the changed layout here, except ``lock``, ``design`` and ``bench`` on the patched copy.
* The hold figures of versions 1 and 2 come from the earlier rebuild; the list of version 2 was routed again on the
  last rebuild (37 changes, no violation) and not checked again there before run r12.
