# ===========================================================================
# clock_estimate.tcl : tree balance estimates from the kit's rules
# ===========================================================================

# laypnr's estimates from placement then foretell an extraction with the
# kit's max rules. On release 3.0's first tree they gave each tree's latency
# within 0.13 ns of sign-off's at ss (most within 0.03 ns), where the
# platform's wire values read 0.12 to 0.48 ns late.
set_extraction_rules_file $::env(CLOCK_TRIM_RULES_SLOW)
