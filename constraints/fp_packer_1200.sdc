# The 1.2 GHz grade: the level's constraints with the grade's figures. The flow reads this file alone.
set sdc_grade 1200
source [file join [file dirname [info script]] fp_packer.sdc]
