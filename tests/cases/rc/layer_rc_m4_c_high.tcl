# Layer RC with M4 capacitance 20% high
# A bad input for scripts/check_rc_correlation.tcl, taken from the fit to the earlier
# routed layout of run r07 with the M4 capacitance multiplied by 1.2.

set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
# overhead M2 1.13943E-03
set_layer_rc -layer M2 -resistance 3.24683E-02 -capacitance 1.49883E-01
# overhead M3 -6.89683E-04
set_layer_rc -layer M3 -resistance 3.10716E-02 -capacitance 1.53521E-01
# overhead M4 2.78317E-03
set_layer_rc -layer M4 -resistance 2.09616E-02 -capacitance 2.33585E-01
# overhead M5 -5.86847E-04
set_layer_rc -layer M5 -resistance 1.84669E-02 -capacitance 1.54944E-01
# overhead M6 1.55177E-03
set_layer_rc -layer M6 -resistance 1.35226E-02 -capacitance 1.74481E-01
# overhead M7 -1.32188E-04
set_layer_rc -layer M7 -resistance 1.21624E-02 -capacitance 1.06010E-01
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
