# Release 1.1 as a metal-only change: a write to a read-only register ends with PSLVERR, and ID reads revision
# 0x02 (eco/apb.patch). The patched RTL changes the next state of three APB registers, each on one condition.
# Spare gates decode that condition from register outputs and buffered ports and join it to the old next state,
# which stays on its net and feeds the spares:
#   u_apb.error_q      gains a write to ID or STATUS taken in IDLE, and an acknowledged write to FAIL or CYCLES
#   u_apb.rdata_q[0]   loses a read of ID taken in IDLE (revision bit 0 falls)
#   u_apb.rdata_q[1]   gains that read (revision bit 1 rises)
# Each term also needs the APB side out of reset, which is test_mode ? ~presetn : ~u_rst_apb.stage2_n. The state
# codes are IDLE 0, ISSUE 1, WAIT_ACK 2 and RESPOND 3, and every register gives its complement on QN.

# APB reset
spare presetn_n        inv   port:presetn
spare test_mode_n      inv   port:test_mode
spare apb_reset        mux   port:test_mode presetn_n test_mode_n pin:u_rst_apb.stage2_n$_DFF_PN0_/QN

# State, buffered for the spares
# The state flops drive their QN with a single stage, too weak for the long wires to the spare groups: wired
# straight to state_q[1]/QN, the spares took its slew to 0.33 ns at SS against 0.32.
spare state0_n         buf   pin:u_apb.state_q[0]$_DFFE_PP_/QN
spare state1_n         buf   pin:u_apb.state_q[1]$_DFFE_PP_/QN

# Aligned word 0 or 2 (ID or STATUS) taken in IDLE out of reset
spare addr_11_10_low   nor2  port:apb_paddr[11] port:apb_paddr[10]
spare addr_9_8_low     nor2  port:apb_paddr[9] port:apb_paddr[8]
spare addr_7_6_low     nor2  port:apb_paddr[7] port:apb_paddr[6]
spare addr_5_4_low     nor2  port:apb_paddr[5] port:apb_paddr[4]
spare addr_2_1_low     nor2  port:apb_paddr[2] port:apb_paddr[1]
spare addr_0_low       nor2  port:apb_paddr[0] apb_reset
spare addr_high_n      nand2 addr_11_10_low addr_9_8_low
spare addr_mid_n       nand2 addr_7_6_low addr_5_4_low
spare addr_low_n       nand2 addr_2_1_low addr_0_low
spare idle_n           nand2 state0_n state1_n
spare addr_upper       nor2  addr_high_n addr_mid_n
spare idle_addr_low    nor2  addr_low_n idle_n
spare local_ro_n       nand2 addr_upper idle_addr_low

# Write, and read of word 0 (ID)
spare write_n          nand2 port:apb_psel port:apb_pwrite
spare read_word0       nor2  port:apb_pwrite port:apb_paddr[3]
spare read_id_n        nand2 port:apb_psel read_word0

# Acknowledged write to FAIL or CYCLES: WAIT_ACK out of reset, core up, select not CTRL
spare wait_run         nor2  apb_reset state1_n
spare ack_write        nor2  pin:u_apb.u_ack_sync.sync_q$_DFF_P_/QN pin:u_apb.write_q$_DFFE_PP_/QN
spare ack_write_n      nand2 wait_run ack_write
spare core_up_n        nand2 state0_n pin:u_apb.u_core_down_sync.sync_q$_DFF_P_/QN
spare core_ro          aoi21 pin:u_apb.sel_q[0]$_DFFE_PP_/QN pin:u_apb.sel_q[1]$_DFFE_PP_/QN core_up_n
spare core_ro_n        inv   core_ro
spare core_ro_write    nor2  ack_write_n core_ro_n

# error_q: old | local write | core write
spare error_keep_n     nor2  pin:u_apb.error_q$_DFFE_PP_/D core_ro_write
spare error_next       oai21 local_ro_n write_n error_keep_n
rewire u_apb.error_q$_DFFE_PP_ D error_next

# rdata_q[0]: old & ~(read of ID)
spare rdata0_next_n    oai21 local_ro_n read_id_n pin:u_apb.rdata_q[0]$_DFFE_PP_/D
spare rdata0_next      inv   rdata0_next_n
rewire u_apb.rdata_q[0]$_DFFE_PP_ D rdata0_next

# rdata_q[1]: old | read of ID
spare rdata1_old_n     inv   pin:u_apb.rdata_q[1]$_DFFE_PP_/D
spare rdata1_next      oai21 local_ro_n read_id_n rdata1_old_n
rewire u_apb.rdata_q[1]$_DFFE_PP_ D rdata1_next
