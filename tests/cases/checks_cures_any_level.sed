# Bad case for the flow checks: a copy of the layout hooks that turns the
# crosstalk cures off wherever a partition list exists, which the
# partition's empty list is too.
# expect: settings: the stages' settings turn the crosstalk cures off
s/\[llength \$::partition_names\]/[info exists ::partition_names]/
