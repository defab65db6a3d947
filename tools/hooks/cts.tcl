# the tree builder spends skew on timing unless its own option bounds it
lappend tree_options -max_skew $clock_max_skew
