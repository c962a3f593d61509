# extracted parasitics of a routed database for the clock report of the ECO'd layout; the flow's rules give one RC
# model, which both corners read
# env: SPEF_DB, SPEF_FILE
source flow/settings.tcl
read_db $::env(SPEF_DB)
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics
write_spef $::env(SPEF_FILE)
