# Metal-only ECO rehearsal on the released layout (flow/eco_spare.tcl reads this list).
# One spare buffer in front of each of the two scan inputs with the least hold slack at FF in sign-off of
# release 1.0: 9.9 ps in shift and 10.5 ps in func and bist. Both are scan links from a neighbouring flop.
splice buf u_core_regs.ack_data_q[23]$_DFFE_PP_ SI
splice buf u_seq.u_operand.u_buffer_a.out_data[374]$_DFFE_PP_ SI
