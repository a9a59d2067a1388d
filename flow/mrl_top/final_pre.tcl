# M8 AND M9
# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the top's M8 and M9 mesh (PSM-0021). They take the
# extraction rules' sheet values here; their capacitance is M7's, and no
# signal routes on them.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
