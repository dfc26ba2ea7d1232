# lane outline comes from DIE_AREA and CORE_AREA; pins by interface
source $::env(PROJECT_ROOT)/flow/lane/io.tcl
