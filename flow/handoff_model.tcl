# Liberty timing model of the routed block at one corner

# Only this corner's libraries are loaded. With several corners in one session the fast model would take the
# slow corner's clock-to-output delays.
read_db $::env(LAYOUT_DB)
foreach lib $::env(CORNER_LIB_FILES) { read_liberty $lib }
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name mxiq_$::env(CORNER) -cell_name mxiq $::env(HANDOFF_MODEL)
