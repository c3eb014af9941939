# Bad case for the track budget: the M6 landing of every M6-M7 via of the
# grid is made as tall as the 1.6 um M8 strap above it, as in the plan
# before its via stacks were narrowed. The M6 use over pipe 3 must exceed
# its limit.
# expect: ^FAIL +[0-9]+ signals on [0-9]+ free tracks
/^ *- via6_7_/s/ENCLOSURE 11 0 0 11/ENCLOSURE 11 751 0 11/
