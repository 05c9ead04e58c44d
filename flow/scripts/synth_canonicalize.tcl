# ------------------------------------------------------------------------
# synth_canonicalize.tcl
# Case tables and register arrays mapped before synthesis
# ------------------------------------------------------------------------

# The front end turns case tables (the S-boxes) into ROMs. Mapped to logic
# here, they keep the registers that address them: left as ROMs, the memory
# pass merges those registers into the read ports and duplicates them past
# the table.
memory_collect
memory_map -rom-only
opt_clean

# Register arrays become flops here too, one word each, before the memory
# passes widen a fully written array into a single word. A widened array
# numbers its flops across that word (stage4_bound[0][16] held word 1,
# bit 0), and the comparison with the RTL paired them with the wrong bits.
memory_map
opt_clean

# Wrappers that the constraints and the scan stitching find by name stay
# whole; other small modules fold into their parents so that constants
# reach them.
setattr -mod -set keep_hierarchy 1 wme_sync* wme_reset_sync* wme_clock_gate* wme_iso_clamp*

# Sources as read, for the run records
exec sha1sum {*}$::env(VERILOG_FILES) > $::env(RESULTS_DIR)/rtl.sha1
