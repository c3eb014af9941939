# Bad case for the port budget check: a copy of the partition's functional
# constraints gives the maintenance bus a minimum input delay of 60 ps,
# later than the top delivers its earliest bit.
# expect: ^FAIL +FF +func +mnt_\*
/-min .*get_ports {mnt_\*}/s/-min [-0-9.]*/-min 60/
