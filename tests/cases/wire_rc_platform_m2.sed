s/^set_layer_rc -layer M2 -resistance [^ ]*/set_layer_rc -layer M2 -resistance 4.62311E-02/
