source $::env(LAYOUT_HOOKS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates follow the extraction rules, so that repair before routing prices wires as the routed
# timing does.
use_extraction_rules $::env(RCX_RULES)
source [file join [file dirname [info script]] extraction.tcl]
