set sdc_mode func
# functional operation holds scan_en low
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] fp_packer_1200.sdc]
