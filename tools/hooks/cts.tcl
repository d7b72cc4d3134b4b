# The tree builder spends skew on timing unless a limit bounds it, and sizes the leaves to the slew
# aim at the registers, so both go in as its own options.
lappend tree_options -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
