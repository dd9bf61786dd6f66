# Spare cell report of a routed layout

source flow/settings.tcl
source flow/lefs.tcl
read_def $::env(SPARE_DEF)
source flow/spare_report.tcl
report_spares $::env(SPARE_REPORT)
