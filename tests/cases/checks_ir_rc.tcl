set_layer_rc -layer M1 -resistance 7.041750E-02 -capacitance 1.000000E-10
set_layer_rc -via V1 -resistance 1.720000E-02
