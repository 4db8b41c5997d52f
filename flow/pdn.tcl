# Power grid: rails on M1 and M2, thin straps on M5 to M7, power on M8 and M9, and a grid over each macro

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The drop is set by two spans of thin metal: the M1 and M2 rails out to the nearest M5 strap, and the M8 and M9
# mesh out from each bump. M5 straps stand 2.7 um apart so that no rail carries current further than 1.35 um, and
# their offset puts a strap within 1.2 um of each end of the rows that the collar channels cut, where a rail is
# fed from one side only. At 1066 MHz, straps 5.4 um apart left 3.5% of drop (run r22); 3.6 um apart left 2.8%,
# worst at a channel's row end 3.5 um from its last strap (run r23), and 2.7 um apart at this offset 2.1% in a trial
# on that layout, for no more overflow at global route. M8 and M9 carry nothing but power, so they are filled with
# straps at the widest that the deck allows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.544
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the spacing rules of the kit's
# deck, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins are M4 stripes across the whole macro, reached by M5 straps over it. A payload macro is
# only 6 um wide, so its straps are closer.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Each payload macro draws about as much as a memory bank (5.8 mW in sign-off's power run) through an outline of a
# sixth of the area. With M5 alone over it, its current ran up to 5 um along thin M5 to the core's M6 straps, 10.8 um
# apart, and sign-off run r05 read 21.5 mV of VSS drop there against 12 mV around it. Wider M5 straps take more cuts
# from the macro's M4 stripes, and M6 straps of the macro grid every 2.16 um shorten the M5 run to about 1 um; they
# reach the core's M7 straps, which cross every payload macro.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid payload -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid payload -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078

# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
