source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates follow the extraction rules, so that repair before routing prices wires as the routed
# timing does; -flow keeps them in force where the platform's RC script is sourced again.
set_extraction_rules_file -flow $::env(RCX_RULES)
source [file join [file dirname [info script]] extraction.tcl]
