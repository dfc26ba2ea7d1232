# The flow leaves scan_en free, so that its net gets a buffer tree and shift paths get hold
# repair. The sign-off modes hold it by case analysis.
source $::env(PROJECT_ROOT)/constraints/lane/func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en settles while the clocks are stopped or shifting at 100 MHz, so it has no setup
# check at the functional period
set_false_path -setup -from [get_ports scan_en]
