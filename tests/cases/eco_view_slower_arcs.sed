# Bad case of eco/view_changes.py: the clock pin's tree latency in the
# ECO's view grows by several ns, as if the router had lengthened a clock
# trunk.
# expect: clock tree latency changes by
/timing_type : max_clock_tree_path;/,/}/ s/values("\([0-9]\)/values("9\1/
