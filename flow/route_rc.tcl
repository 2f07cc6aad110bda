# Layer capacitance for the estimates after global routing
# Fitted to sign-off extraction over 41,559 routed nets of run 12, with the
# platform's resistance kept. The platform's values were within 6% on M2 to
# M6 and 30% low on M7.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.730E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.500E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.980E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.741E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.808E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.914E-01
