# Collar observation flops, in the modes that run the functional clock

# The flops fold the macro input pins through XOR trees behind the collar mux, which is already the end of the
# sequencer's address path, so their setup was missed by some 360 ps at 1.111 ns, and is missed by more at
# 0.9375 ns. Their only reader is the next flop of a scan chain, which takes it only while scan_en is high, and
# these modes hold scan_en low. Their capture for test is timed in the shift mode, at 10 ns. Hold stays timed.
set_false_path -setup -to [get_pins -of_objects [get_cells -hierarchical *obs_q*] -filter "name == D"]
