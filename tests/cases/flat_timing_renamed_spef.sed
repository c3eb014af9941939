# Bad case for flat timing: a copy of the partition's SPEF whose name map
# gives every net and instance another name, so that no name matches the
# netlist. The reader only warns of that, and the run must stop on the
# drivers left without parasitics.
# expect: loaded drivers have no parasitics
/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9][0-9]* \)/\1renamed_/
