# ----------------------------------------------------------------------
# drivers.sdc: port drivers of both levels
# ----------------------------------------------------------------------

# Views of a hardened level are written without these lines, because the
# timing model would otherwise count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
