# M8 and M9 carry only the supply mesh and have no resistance in the platform, which
# stops the final IR analysis (PSM-0021); give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
