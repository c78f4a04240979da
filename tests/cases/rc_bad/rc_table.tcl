# the fitted slice table with M3 capacitance 12% high and M4 resistance 10% low
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.13944E-02 -capacitance 1.76256E-01
set_layer_rc -layer M3 -resistance 3.19500E-02 -capacitance 1.82862E-01
set_layer_rc -layer M4 -resistance 1.64944E-02 -capacitance 1.53797E-01
set_layer_rc -layer M5 -resistance 1.90520E-02 -capacitance 1.60691E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
set_wire_rc -signal -resistance 5.41335E-02 -capacitance 1.63496E-01
set_wire_rc -clock -resistance 5.63945E-02 -capacitance 1.59512E-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
