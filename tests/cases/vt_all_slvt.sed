# Bad case for the Vt mix check: every RVT and LVT cell of a copy of the
# netlist becomes its SLVT twin, so the SLVT share is far over its limit.
# expect: ^FAIL +[a-z_]+ level SLVT share
s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /g
