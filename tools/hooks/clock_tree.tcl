# laypnr: options of its own for clock_tree_synthesis
# Its tree builder spends skew on data paths unless -max_skew bounds it, so the bound is given,
# and the leaves aim at the clock slew that sign-off allows at typical.
lappend ::clock_tree_options -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
