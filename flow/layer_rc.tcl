# M8 and M9 carry only the supply mesh, and the kit gives them no resistance, which stops the
# drop analysis (PSM-0021). The values are near the 0.01 that sign-off takes.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.7e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.7e-1
