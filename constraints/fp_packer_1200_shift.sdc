set sdc_mode shift
# scan shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [info script]] fp_packer_1200.sdc]
