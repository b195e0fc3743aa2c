# PARASITICS
# Layer figures for each corner, fitted by scripts/rc_fit.py to the kit's own
# extraction of this block (run signoff-2's routed database: 22,841 signal and
# 907 clock nets, maximum RC rules for slow, minimum for fast). At the slow
# corner met1 and met2 have 1.9 times the resistance that the platform gives
# them, which the repairs before the timing ECO never saw. li1 carries no
# routing here and keeps the platform's figures, as do met5 and via4.
foreach corner {slow fast} {
    set_layer_rc -corner $corner -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -corner $corner -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_layer_rc -corner $corner -via via4 -resistance 0.00580e-3
}

set_layer_rc -corner slow -layer met1 -capacitance 1.8153e-04 -resistance 1.6678e-03
set_layer_rc -corner slow -layer met2 -capacitance 1.6919e-04 -resistance 1.6507e-03
set_layer_rc -corner slow -layer met3 -capacitance 2.0064e-04 -resistance 2.0273e-04
set_layer_rc -corner slow -layer met4 -capacitance 2.0234e-04 -resistance 1.7895e-04
foreach via {mcon via via2 via3} {
    set_layer_rc -corner slow -via $via -resistance 6.620e-3
}

set_layer_rc -corner fast -layer met1 -capacitance 1.5266e-04 -resistance 9.3874e-04
set_layer_rc -corner fast -layer met2 -capacitance 1.3625e-04 -resistance 9.2214e-04
set_layer_rc -corner fast -layer met3 -capacitance 1.6817e-04 -resistance 9.8541e-05
set_layer_rc -corner fast -layer met4 -capacitance 1.7334e-04 -resistance 7.5696e-05
foreach via {mcon via via2 via3} {
    set_layer_rc -corner fast -via $via -resistance 6.502e-3
}

# Placement estimates use one figure for every signal wire: the fitted layers
# weighted by the routed length on each. Clock wires run on met3 and met4.
set_wire_rc -corner slow -signal -resistance 1.2348e-03 -capacitance 1.8208e-04
set_wire_rc -corner fast -signal -resistance 6.8608e-04 -capacitance 1.5100e-04
set_wire_rc -corner slow -clock -resistance 1.9e-04 -capacitance 2.015e-04
set_wire_rc -corner fast -clock -resistance 8.7e-05 -capacitance 1.71e-04
