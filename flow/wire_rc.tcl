# Written by flow/wire_rc_fit.py from the extraction of run wire-platform (make wire-rc).
# Resistance in kohm and capacitance in fF, per um where the value is per length.

# ROUTING LAYERS
# Least squares over 57921 signal nets: resistance on each layer's routed
# length and each cut layer's vias, capacitance on the lengths alone.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10 ;# platform's, M1 is not routed
set_layer_rc -layer M2 -resistance 2.97156E-02 -capacitance 1.98669E-01 ;# 67008 um routed
set_layer_rc -layer M3 -resistance 3.12916E-02 -capacitance 1.55621E-01 ;# 135641 um routed
set_layer_rc -layer M4 -resistance 1.80485E-02 -capacitance 1.69832E-01 ;# 110265 um routed
set_layer_rc -layer M5 -resistance 1.89983E-02 -capacitance 1.56759E-01 ;# 123969 um routed
set_layer_rc -layer M6 -resistance 1.18837E-02 -capacitance 1.62474E-01 ;# 115072 um routed
set_layer_rc -layer M7 -resistance 1.25119E-02 -capacitance 1.61265E-01 ;# 58253 um routed

# VIAS
set_layer_rc -via V1 -resistance 1.709E-02 ;# 184620 vias
set_layer_rc -via V2 -resistance 1.701E-02 ;# 223641 vias
set_layer_rc -via V3 -resistance 1.698E-02 ;# 82193 vias
set_layer_rc -via V4 -resistance 1.161E-02 ;# 43231 vias
set_layer_rc -via V5 -resistance 1.140E-02 ;# 23430 vias
set_layer_rc -via V6 -resistance 8.044E-03 ;# 11616 vias
set_layer_rc -via V7 -resistance 8.20E-03 ;# platform's, nothing is routed above M7
set_layer_rc -via V8 -resistance 6.30E-03 ;# platform's, nothing is routed above M7

# PLACEMENT ESTIMATE
# Per um of the estimate's tree, through the origin over nets with 20 um of
# tree or more. Shorter nets have more resistance per um (vias and pin
# access) but little wire delay.
set_wire_rc -signal -resistance 2.56495E-02 -capacitance 1.64782E-01 ;# 9143 nets
set_wire_rc -clock -resistance 3.89098E-02 -capacitance 1.47963E-01 ;# 502 nets
