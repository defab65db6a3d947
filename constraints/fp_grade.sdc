# The speed grade's figures, which every level's constraints read, so that the grades cannot drift apart.
# A grade's files set sdc_grade before they source a level's constraints; without it, the 1.1 GHz grade.
# The 1.2 GHz grade keeps the reliability figures of the B0 stepping from the first run: hold uncertainty
# of 10 ps and a maximum transition of 100 ps on every net (specification, Sizes and margins, 1.2 GHz grade).
if {![info exists sdc_grade]} {
    set sdc_grade 1100
}
switch -- $sdc_grade {
    1100 {
        set core_period 909
        set hold_uncertainty 5
        set data_transition 150
        set partition_budget 450
        set desc_budget 410
        set ext_budget 455
    }
    1200 {
        # the partitions' share of the cycle kept: 450 of 909 ps is 412 of 833 ps, and the descriptor
        # and extension-word budgets are the specification's
        set core_period 833
        set hold_uncertainty 10
        set data_transition 100
        set partition_budget 412
        set desc_budget 376
        set ext_budget 417
    }
    default {
        error "unknown speed grade $sdc_grade"
    }
}
