# ============================================================================
# views_spef.tcl
# Parasitics of the final layout at one corner
# ============================================================================

read_db $::env(VIEWS_DESIGN)

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
