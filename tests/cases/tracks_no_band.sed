# Bad case for the track budget: the DEF has lost its routing blockages,
# so the revision-B band cannot be found and the check cannot run.
# expect: no revision-B band on M6
/^BLOCKAGES/,/^END BLOCKAGES/d
