# Bad case of eco/net_changes.py: every root clock net of the ECO's DEF
# loses the first of its leaf buffers, as if an edit had taken a sink off
# the tree.
# expect: clock net clknet_0_
/^    - clknet_0_/ s/ ( clkbuf_leaf_0_[^ ]* A )//
