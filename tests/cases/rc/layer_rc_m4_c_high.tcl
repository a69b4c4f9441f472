# Layer RC with M4 capacitance 20% high
# A bad input for scripts/check_rc_correlation.tcl, taken from the fit to the routed layout of
# run r10 with the M4 capacitance multiplied by 1.2.

set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
# overhead M2 9.84327E-04
set_layer_rc -layer M2 -resistance 3.25410E-02 -capacitance 1.56896E-01
# overhead M3 -4.94572E-04
set_layer_rc -layer M3 -resistance 3.11823E-02 -capacitance 1.53164E-01
# overhead M4 2.54160E-03
set_layer_rc -layer M4 -resistance 2.07316E-02 -capacitance 2.30471E-01
# overhead M5 -6.60656E-04
set_layer_rc -layer M5 -resistance 1.83861E-02 -capacitance 1.55275E-01
# overhead M6 1.79631E-03
set_layer_rc -layer M6 -resistance 1.37656E-02 -capacitance 1.77655E-01
# overhead M7 -2.64648E-04
set_layer_rc -layer M7 -resistance 1.22670E-02 -capacitance 1.68934E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::layer_rc_wire_delay_factor 1.0640
