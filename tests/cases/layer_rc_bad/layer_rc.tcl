# ----------------------------------------------------------------------------
# layer_rc.tcl : fitted layer RC raised by half, to be rejected
# ----------------------------------------------------------------------------

set_layer_rc -layer M1  -resistance 1.05626e-01 -capacitance 1.50000e-10
set_layer_rc -layer M2  -resistance 4.43795e-02 -capacitance 3.08865e-01
set_layer_rc -layer M3  -resistance 4.69072e-02 -capacitance 2.95397e-01
set_layer_rc -layer M4  -resistance 2.70477e-02 -capacitance 2.15070e-01
set_layer_rc -layer M5  -resistance 2.84731e-02 -capacitance 2.75303e-01
set_layer_rc -layer M6  -resistance 1.77928e-02 -capacitance 2.64219e-01
set_layer_rc -layer M7  -resistance 1.87966e-02 -capacitance 2.20545e-01
set_layer_rc -via   V1  -resistance 1.71065e-02
set_layer_rc -via   V2  -resistance 1.70689e-02
set_layer_rc -via   V3  -resistance 1.70400e-02
set_layer_rc -via   V4  -resistance 1.17016e-02
set_layer_rc -via   V5  -resistance 1.18000e-02
set_layer_rc -via   V6  -resistance 8.20000e-03
set_layer_rc -via   V7  -resistance 8.20000e-03
set_layer_rc -via   V8  -resistance 6.30000e-03
