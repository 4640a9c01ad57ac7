# wire resistance in kohm/um and capacitance in fF/um
# Each capacitance is scaled so that the router's global-route estimate of the routed block matches OpenRCX layer by
# layer (checks/rc_correlation.py), as the mean of the scalings that two routed runs asked for; the estimate runs on
# global routes, so these are no plain extraction values.
set_layer_rc -layer M1 -resistance 7.04e-02 -capacitance 1.0e-10
set_layer_rc -layer M2 -resistance 4.62e-02 -capacitance 1.549e-01
set_layer_rc -layer M3 -resistance 3.63e-02 -capacitance 1.379e-01
set_layer_rc -layer M4 -resistance 2.03e-02 -capacitance 1.737e-01
set_layer_rc -layer M5 -resistance 1.93e-02 -capacitance 1.552e-01
set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 1.426e-01
set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 1.575e-01

# M8 and M9 carry only power, but the drop analysis needs a resistance on them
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

# placement estimates: signals mostly on M2 to M5; the clock tree is routed on M5
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5
