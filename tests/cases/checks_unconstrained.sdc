# Bad case for the layout checks: the clock alone, no port budgets, and a
# delay on a port that does not exist.
# expect: func: nothing matches get_ports no_such_port
# expect: func: constraint gaps
create_clock -name clk -period 888 [get_ports clk]
set_input_delay 100 -clock clk [get_ports no_such_port]
