# check: rc_correlation
# expect: off by more than 5%
# the flow's RC values with the M4 capacitance 20% high
set_layer_rc -layer M1 -resistance 7.04e-02 -capacitance 1.0e-10
set_layer_rc -layer M2 -resistance 4.62e-02 -capacitance 1.569e-01
set_layer_rc -layer M3 -resistance 3.63e-02 -capacitance 1.418e-01
set_layer_rc -layer M4 -resistance 2.03e-02 -capacitance 2.0628e-01
set_layer_rc -layer M5 -resistance 1.93e-02 -capacitance 1.539e-01
set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 1.442e-01
set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 1.568e-01
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.0e-10
set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.2e-03
set_layer_rc -via V7 -resistance 8.2e-03
set_layer_rc -via V8 -resistance 6.3e-03
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5
